// Pass sequencer driving the forward chain, and owner of the n-term table port.
module feeder (
  input  logic         clk,
  input  logic         rst,
  input  logic         axil_rst,
  input  logic         scan_en,
  input  logic         run,

  input  logic [1:0]   vis_full,
  input  logic [15:0]  vis_last_index,
  input  logic [1:0]   vis_first,
  input  logic [1:0]   vis_last,
  input  logic [1:0]   scr_full,

  output logic         vis_read_enable,
  output logic         vis_read_bank,
  output logic [7:0]   vis_read_address,
  input  logic [79:0]  vis0_read_data,
  input  logic [79:0]  vis1_read_data,

  output logic         nterm_enable,
  output logic         nterm_write,
  output logic [5:0]   nterm_address,
  output logic [255:0] nterm_write_data,
  input  logic [255:0] nterm_read_data,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [8:0]   tbl_index,
  input  logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_wstrb,
  output logic         tbl_done,
  output logic         tbl_err,
  output logic [31:0]  tbl_rdata,

  output logic         fwd_valid,
  output logic         fwd_first,
  output logic         fwd_last,
  output logic [5:0]   fwd_group,
  output logic         fwd_parity,
  output logic [79:0]  fwd_vis,
  output logic [15:0]  fwd_nterm,
  output logic [3:0]   fwd_nterm_lane,
  output logic         fwd_nterm_valid,

  output logic [1:0]   pass_first,
  output logic [1:0]   pass_last,
  input  logic         pass_done,
  input  logic         pass_done_parity,
  input  logic [7:0]   drained_groups,
  output logic         core_busy
);

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    PASS
  } mode_t;

  mode_t      mode_q;
  logic [4:0] step_q;            // preamble step, 0 to 17
  logic       next_parity_q;
  logic       parity_q;
  logic [5:0] group_q;
  logic [7:0] beat_q;
  logic [7:0] last_index_q;
  logic [7:0] span_q;            // group length minus one
  logic       after_last_q;      // the pass before this one had last
  logic       last_q;
  logic [1:0] bank_busy_q;
  logic       preamble_q;
  logic       run_q;
  logic [7:0] issued_groups_q;   // last-pass groups issued, modulo 256
  logic [7:0] base_q;
  logic       access_q;
  logic [4:0] spacing_q;         // cycles since the last group's final beat, saturating

  // START CONDITION
  logic start_ready;
  logic start_from_idle;
  logic pass_end;
  logic preamble_end;
  logic launch;
  logic enter_preamble;
  logic run_edge;
  logic preamble_pending;

  // The run edge counts as pending in its own cycle, because a pass can
  // start at the edge where run first reads 1.
  assign run_edge = run & ~run_q;
  assign preamble_pending = preamble_q | run_edge;

  assign start_ready = run & vis_full[next_parity_q] & scr_full[next_parity_q] & ~bank_busy_q[next_parity_q] & ~access_q;
  assign start_from_idle = (mode_q == IDLE) | pass_end;
  assign preamble_end = (mode_q == PREAMBLE) & (step_q == 5'd17);
  assign enter_preamble = start_from_idle & start_ready & preamble_pending;
  assign launch = (start_from_idle & start_ready & ~preamble_pending) | preamble_end;

  // DRAIN INTERLOCK
  // A pass after a last pass writes over the subgrid just released, with or
  // without first, so its group g waits until the drain has read group g of
  // that subgrid. The passes after it stay behind the drain too, so at most
  // 64 groups are unread and neither this difference nor the drain's counts
  // can wrap. The difference is signed because the drain can pass the base
  // once it reads groups of a single-pass subgrid.
  logic [7:0] outstanding;
  logic       group_clear;
  logic       hold;
  logic       issue;

  assign outstanding = base_q - drained_groups;
  assign group_clear = $signed(outstanding) <= $signed({2'b00, ~group_q});

  // RETURN SPACING
  // The sums of a group leave T7 as a burst of 16, so the final beats of
  // two groups must be 16 cycles apart or the bursts would mix. A burst
  // also reads its accumulator words 0, 2, ..., 14 cycles after its first
  // sum and writes them 5, 7, ..., 19 cycles after, so a spacing of 17 or
  // 19 would put reads on writes and waits one cycle more. Within a pass
  // the group length covers this, but a short pass after a long one would
  // end its group 0 too soon, so its first beat waits.
  logic [8:0] spacing;
  logic       spacing_clear;
  logic       final_beat;

  assign spacing = 9'(spacing_q) + 9'(last_index_q);
  assign spacing_clear = (spacing >= 9'd20) | ((spacing >= 9'd16) & ~spacing[0]);
  assign final_beat = issue & (beat_q == last_index_q);

  always_ff @(posedge clk) begin
    if (rst)
      spacing_q <= 5'd31;
    else if (final_beat)
      spacing_q <= 5'd1;
    else if (spacing_q != 5'd31)
      spacing_q <= spacing_q + 5'd1;
  end

  assign hold = (beat_q == 8'd0) & ((after_last_q & ~group_clear) | ~spacing_clear);
  assign issue = (mode_q == PASS) & ~hold;
  assign pass_end = issue & (&group_q) & (beat_q == span_q);

  // NEW PASS PARAMETERS
  logic [7:0] new_last_index;
  logic [7:0] new_span;

  assign new_last_index = vis_last_index[8*next_parity_q +: 8];
  assign new_span = (new_last_index < 8'd31) ? 8'd31 : new_last_index;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= IDLE;
      step_q <= 5'd0;
      next_parity_q <= 1'b0;
      parity_q <= 1'b0;
      group_q <= 6'd0;
      beat_q <= 8'd0;
      last_index_q <= 8'd0;
      span_q <= 8'd31;
      after_last_q <= 1'b0;
      last_q <= 1'b0;
      base_q <= 8'd0;
    end else begin
      if (launch) begin
        mode_q <= PASS;
        next_parity_q <= ~next_parity_q;
        parity_q <= next_parity_q;
        group_q <= 6'd0;
        beat_q <= 8'd0;
        last_index_q <= new_last_index;
        span_q <= new_span;
        after_last_q <= last_q;
        last_q <= vis_last[next_parity_q];
        base_q <= issued_groups_q;
      end else if (enter_preamble) begin
        mode_q <= PREAMBLE;
        step_q <= 5'd0;
      end else if (pass_end) begin
        mode_q <= IDLE;
      end else if (mode_q == PREAMBLE) begin
        step_q <= step_q + 5'd1;
      end else if (issue) begin
        if (beat_q == span_q) begin
          beat_q <= 8'd0;
          group_q <= group_q + 6'd1;
        end else begin
          beat_q <= beat_q + 8'd1;
        end
      end
    end
  end

  // PASS BOOKKEEPING
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy_q <= 2'b00;
      issued_groups_q <= 8'd0;
      preamble_q <= 1'b1;
      run_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (launch & (next_parity_q == bank[0]))
          bank_busy_q[bank] <= 1'b1;
        else if (pass_done & (pass_done_parity == bank[0]))
          bank_busy_q[bank] <= 1'b0;
      end
      if (issue & last_q & (beat_q == 8'd0))
        issued_groups_q <= issued_groups_q + 8'd1;
      run_q <= run;
      if (enter_preamble)
        preamble_q <= 1'b0;
      else if (run_edge | (access_q & tbl_write))
        preamble_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pass_first[next_parity_q] <= vis_first[next_parity_q];
      pass_last[next_parity_q] <= vis_last[next_parity_q];
    end
  end

  assign core_busy = (mode_q != IDLE) | (|bank_busy_q);

  // VISIBILITY READ
  assign vis_read_enable = issue & (beat_q <= last_index_q);
  assign vis_read_bank = parity_q;
  assign vis_read_address = beat_q;

  // N-TERM DELIVERY
  // The word for the next block is fetched while lane 14 is delivered, so it
  // lands in the holding register right after lane 15 has been taken.
  logic         deliver;
  logic [3:0]   deliver_lane;
  logic         fetch;
  logic [5:0]   fetch_address;
  logic         fetch_q;
  logic [255:0] nterm_word_q;
  logic         nterm_clock;

  always_comb begin
    deliver = 1'b0;
    deliver_lane = beat_q[3:0];
    fetch = 1'b0;
    fetch_address = group_q + 6'd2;
    if (mode_q == PREAMBLE) begin
      deliver = step_q >= 5'd2;
      deliver_lane = 4'(step_q - 5'd2);
      fetch = (step_q == 5'd0) | (step_q == 5'd16);
      fetch_address = {5'd0, step_q[4]};
    end else if (issue) begin
      deliver = beat_q < 8'd16;
      fetch = beat_q == 8'd14;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fetch_q <= 1'b0;
    else
      fetch_q <= fetch;
  end

  clock_gate u_nterm_gate (
    .clk         (clk),
    .enable      (fetch_q),
    .test_enable (scan_en),
    .gated_clk   (nterm_clock)
  );

  always_ff @(posedge nterm_clock) begin
    nterm_word_q <= nterm_read_data;
  end

  // TABLE ARBITER
  // Host accesses run only while the sequencer is idle, so the port is never
  // shared within a cycle. The answer flops sit in the host reset domain so
  // that a request made during a core reset is refused, not left hanging.
  logic request;
  logic accept;
  logic refuse;
  logic table_write;
  logic [31:0] table_lane;

  assign request = tbl_req & ~tbl_done & ~access_q;
  assign accept = request & ~run & ~core_busy & ~rst;
  assign refuse = request & (run | core_busy | rst);
  assign table_write = access_q & tbl_write & ~rst;
  assign table_lane = nterm_read_data[32*tbl_index[2:0] +: 32];

  always_ff @(posedge clk) begin
    if (rst)
      access_q <= 1'b0;
    else
      access_q <= accept;
  end

  always_ff @(posedge clk) begin
    if (axil_rst) begin
      tbl_done <= 1'b0;
      tbl_err <= 1'b0;
    end else if (refuse) begin
      tbl_done <= 1'b1;
      tbl_err <= 1'b1;
    end else if (access_q) begin
      tbl_done <= 1'b1;
      tbl_err <= rst;
    end else if (tbl_done & ~tbl_req) begin
      tbl_done <= 1'b0;
      tbl_err <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse | (access_q & rst))
      tbl_rdata <= 32'd0;
    else if (access_q)
      tbl_rdata <= table_lane;
  end

  always_comb begin
    nterm_write_data = nterm_read_data;
    for (int position = 0; position < 32; position++) begin
      if ((tbl_index[2:0] == 3'(position / 4)) & tbl_wstrb[position % 4])
        nterm_write_data[8*position +: 8] = tbl_wdata[8*(position % 4) +: 8];
    end
  end

  assign nterm_enable = fetch | accept | table_write;
  assign nterm_write = table_write;
  assign nterm_address = (accept | access_q) ? tbl_index[8:3] : fetch_address;

  // ISSUE STAGE
  logic       issue_valid_q;
  logic       issue_first_q;
  logic       issue_last_q;
  logic [5:0] issue_group_q;
  logic       issue_parity_q;
  logic       issue_nterm_valid_q;
  logic [3:0] issue_nterm_lane_q;
  logic [15:0] issue_nterm_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      issue_nterm_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= vis_read_enable;
      issue_nterm_valid_q <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    issue_first_q <= beat_q == 8'd0;
    issue_last_q <= beat_q == last_index_q;
    issue_group_q <= group_q;
    issue_parity_q <= parity_q;
    issue_nterm_lane_q <= deliver_lane;
    issue_nterm_q <= nterm_word_q[16*deliver_lane +: 16];
  end

  // FORWARD CHAIN OUTPUT
  logic vis_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
      fwd_last <= 1'b0;
      fwd_group <= 6'd0;
      fwd_parity <= 1'b0;
      fwd_nterm_lane <= 4'd0;
      fwd_nterm_valid <= 1'b0;
    end else begin
      fwd_valid <= issue_valid_q;
      fwd_first <= issue_first_q;
      fwd_last <= issue_last_q;
      fwd_group <= issue_group_q;
      fwd_parity <= issue_parity_q;
      fwd_nterm_lane <= issue_nterm_lane_q;
      fwd_nterm_valid <= issue_nterm_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fwd_nterm <= issue_nterm_q;
  end

  clock_gate u_vis_gate (
    .clk         (clk),
    .enable      (issue_valid_q),
    .test_enable (scan_en),
    .gated_clk   (vis_clock)
  );

  always_ff @(posedge vis_clock) begin
    if (issue_parity_q)
      fwd_vis <= vis1_read_data;
    else
      fwd_vis <= vis0_read_data;
  end

endmodule
