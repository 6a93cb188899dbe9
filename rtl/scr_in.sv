// Screen stream ingress, filling the station p and q screen banks in turn.
module scr_in (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] s_scr_tdata,
  input  logic         s_scr_tvalid,
  output logic         s_scr_tready,
  input  logic         s_scr_tlast,

  output logic         write_enable,
  output logic         write_bank,
  output logic         write_station,     // 0 for station p, 1 for station q
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  output logic [1:0]   bank_full,
  input  logic         bank_release,
  input  logic         release_parity,

  output logic         length_error,
  input  logic         error_clear
);

  typedef enum logic [1:0] {
    DATA,
    FILL,
    DISCARD
  } state_t;

  state_t     state_q;
  logic       parity_q;
  logic [8:0] beat_q;
  logic [1:0] full_q;

  // HANDSHAKE
  logic accept;
  logic at_last_beat;

  always_comb begin
    case (state_q)
      DATA:    s_scr_tready = ~rst & ~full_q[parity_q];
      DISCARD: s_scr_tready = ~rst;
      default: s_scr_tready = 1'b0;
    endcase
  end

  assign accept = s_scr_tvalid & s_scr_tready;
  assign at_last_beat = &beat_q;

  // BANK WRITE
  assign write_enable = (state_q == FILL) | (accept & (state_q == DATA));
  assign write_bank = parity_q;
  assign write_station = beat_q[8];
  assign write_address = beat_q[7:0];
  assign write_data = (state_q == FILL) ? 128'd0 : s_scr_tdata;

  // SEQUENCE
  logic complete;
  logic mismatch;

  assign complete = ((state_q == DATA) & accept & at_last_beat) | ((state_q == FILL) & at_last_beat);
  assign mismatch = (state_q == DATA) & accept & (s_scr_tlast != at_last_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= DATA;
      parity_q <= 1'b0;
      beat_q <= 9'd0;
    end else begin
      case (state_q)
        DATA: begin
          if (accept) begin
            beat_q <= beat_q + 9'd1;
            if (at_last_beat & ~s_scr_tlast)
              state_q <= DISCARD;
            else if (~at_last_beat & s_scr_tlast)
              state_q <= FILL;
          end
        end
        FILL: begin
          beat_q <= beat_q + 9'd1;
          if (at_last_beat)
            state_q <= DATA;
        end
        DISCARD: begin
          if (accept & s_scr_tlast)
            state_q <= DATA;
        end
        default: state_q <= DATA;
      endcase
      if (complete)
        parity_q <= ~parity_q;
    end
  end

  // BANK STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (complete & (parity_q == bank[0]))
          full_q[bank] <= 1'b1;
        else if (bank_release & (release_parity == bank[0]))
          full_q[bank] <= 1'b0;
      end
    end
  end

  assign bank_full = full_q;

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (rst)
      length_error <= 1'b0;
    else if (mismatch)
      length_error <= 1'b1;
    else if (error_clear)
      length_error <= 1'b0;
  end

endmodule
