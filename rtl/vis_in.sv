// Visibility stream ingress, filling the two visibility banks in turn.
module vis_in (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] s_vis_tdata,
  input  logic         s_vis_tvalid,
  output logic         s_vis_tready,
  input  logic         s_vis_tlast,

  output logic         write_enable,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [79:0]  write_data,

  output logic [1:0]   bank_full,
  output logic [15:0]  bank_last_index,   // effective count minus one, 8 bits a bank
  output logic [1:0]   bank_first,
  output logic [1:0]   bank_last,
  input  logic         bank_release,
  input  logic         release_parity,

  output logic         header_error,
  input  logic         error_clear
);

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    FILL,
    DISCARD
  } state_t;

  state_t     state_q;
  logic       parity_q;
  logic [7:0] beat_q;
  logic [7:0] last_index_q;
  logic       discard_after_fill_q;
  logic [1:0] full_q;

  // HEADER DECODE
  logic [8:0] header_count;
  logic       count_zero;
  logic       count_over;
  logic [7:0] header_last_index;
  logic       header_mismatch;

  assign header_count = s_vis_tdata[8:0];
  assign count_zero = header_count == 9'd0;
  assign count_over = header_count[8] & (|header_count[7:0]);
  assign header_last_index = (count_zero | count_over) ? {8{count_over}} : 8'(header_count - 9'd1);
  assign header_mismatch = count_over | (s_vis_tlast != count_zero);

  // HANDSHAKE
  logic accept;
  logic at_last_beat;

  always_comb begin
    case (state_q)
      HEADER:  s_vis_tready = ~rst & ~full_q[parity_q];
      DATA:    s_vis_tready = ~rst;
      DISCARD: s_vis_tready = ~rst;
      default: s_vis_tready = 1'b0;
    endcase
  end

  assign accept = s_vis_tvalid & s_vis_tready;
  assign at_last_beat = beat_q == last_index_q;

  // BANK WRITE
  assign write_enable = (state_q == FILL) | (accept & (state_q == DATA));
  assign write_bank = parity_q;
  assign write_address = beat_q;
  assign write_data = (state_q == FILL) ? 80'd0 : s_vis_tdata[79:0];

  // SEQUENCE
  // A count of zero runs as one zero visibility, and any data beats that
  // follow its header are dropped up to tlast.
  logic complete;
  logic mismatch;

  always_comb begin
    complete = 1'b0;
    mismatch = 1'b0;
    case (state_q)
      HEADER:  mismatch = accept & header_mismatch;
      DATA: begin
        complete = accept & at_last_beat;
        mismatch = accept & (s_vis_tlast != at_last_beat);
      end
      FILL:    complete = at_last_beat;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= HEADER;
      parity_q <= 1'b0;
      beat_q <= 8'd0;
      last_index_q <= 8'd0;
      discard_after_fill_q <= 1'b0;
    end else begin
      case (state_q)
        HEADER: begin
          if (accept) begin
            beat_q <= 8'd0;
            last_index_q <= header_last_index;
            discard_after_fill_q <= count_zero & ~s_vis_tlast;
            if (s_vis_tlast | count_zero)
              state_q <= FILL;
            else
              state_q <= DATA;
          end
        end
        DATA: begin
          if (accept) begin
            beat_q <= beat_q + 8'd1;
            if (at_last_beat & ~s_vis_tlast)
              state_q <= DISCARD;
            else if (at_last_beat)
              state_q <= HEADER;
            else if (s_vis_tlast)
              state_q <= FILL;
          end
        end
        FILL: begin
          beat_q <= beat_q + 8'd1;
          if (at_last_beat & discard_after_fill_q)
            state_q <= DISCARD;
          else if (at_last_beat)
            state_q <= HEADER;
        end
        DISCARD: begin
          if (accept & s_vis_tlast)
            state_q <= HEADER;
        end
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

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if ((state_q == HEADER) & accept & (parity_q == bank[0])) begin
        bank_last_index[8*bank +: 8] <= header_last_index;
        bank_first[bank] <= s_vis_tdata[16];
        bank_last[bank] <= s_vis_tdata[17];
      end
    end
  end

  assign bank_full = full_q;

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (rst)
      header_error <= 1'b0;
    else if (mismatch)
      header_error <= 1'b1;
    else if (error_clear)
      header_error <= 1'b0;
  end

endmodule
