// Accumulator drain onto the subgrid stream, released group by group.
module drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         group_done,
  input  logic         post_enable,
  input  logic         post_bank,

  output logic         acc_enable,
  output logic         acc_bank,
  output logic [7:0]   acc_address,
  input  logic [127:0] acc0_read_data,
  input  logic [127:0] acc1_read_data,

  output logic [7:0]   drained_groups,

  output logic [127:0] m_sg_tdata,
  output logic         m_sg_tvalid,
  input  logic         m_sg_tready,
  output logic         m_sg_tlast,

  output logic [31:0]  subgrid_count
);

  logic [7:0]   released_q;
  logic [7:0]   drained_q;
  logic [8:0]   word_q;
  logic         pending_q;
  logic         pending_bank_q;
  logic         pending_last_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic [127:0] skid_data_q;

  // READ ISSUE
  // A read is issued only while the output buffer can take its data, counting
  // the read still in flight, so back-pressure never loses a beat. The test
  // leaves out this cycle's pop, which keeps m_sg_tready off the SRAM enable
  // and costs a third of the drain's peak rate.
  logic       pop;
  logic [1:0] occupancy;
  logic       room;
  logic       released;
  logic       bank_free;

  assign pop = m_sg_tvalid & m_sg_tready;
  assign occupancy = 2'(m_sg_tvalid) + 2'(skid_valid_q) + 2'(pending_q);
  assign room = occupancy <= 2'd1;
  assign released = released_q != drained_q;
  assign bank_free = ~(post_enable & (post_bank == word_q[8]));

  assign acc_enable = released & bank_free & room & ~rst;
  assign acc_bank = word_q[8];
  assign acc_address = word_q[7:0];
  assign drained_groups = drained_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      released_q <= 8'd0;
      drained_q <= 8'd0;
      word_q <= 9'd0;
      pending_q <= 1'b0;
      pending_bank_q <= 1'b0;
      pending_last_q <= 1'b0;
    end else begin
      if (group_done)
        released_q <= released_q + 8'd1;
      if (acc_enable) begin
        word_q <= word_q + 9'd1;
        if (&word_q[2:0])
          drained_q <= drained_q + 8'd1;
      end
      pending_q <= acc_enable;
      pending_bank_q <= word_q[8];
      pending_last_q <= &word_q;
    end
  end

  // OUTPUT BUFFER
  logic [127:0] read_word;
  logic         output_from_skid;
  logic         output_from_read;
  logic         skid_from_read;
  logic         output_clock;
  logic         skid_clock;

  assign read_word = pending_bank_q ? acc1_read_data : acc0_read_data;
  assign output_from_skid = (~m_sg_tvalid | pop) & skid_valid_q;
  assign output_from_read = (~m_sg_tvalid | pop) & ~skid_valid_q & pending_q;
  assign skid_from_read = pending_q & ~output_from_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_sg_tvalid <= 1'b0;
      m_sg_tlast <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else begin
      if (output_from_skid) begin
        m_sg_tvalid <= 1'b1;
        m_sg_tlast <= skid_last_q;
      end else if (output_from_read) begin
        m_sg_tvalid <= 1'b1;
        m_sg_tlast <= pending_last_q;
      end else if (pop) begin
        m_sg_tvalid <= 1'b0;
      end
      if (skid_from_read) begin
        skid_valid_q <= 1'b1;
        skid_last_q <= pending_last_q;
      end else if (output_from_skid) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_from_skid | output_from_read),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_read),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_valid_q)
      m_sg_tdata <= skid_data_q;
    else
      m_sg_tdata <= read_word;
  end

  always_ff @(posedge skid_clock) begin
    skid_data_q <= read_word;
  end

  // SUBGRID COUNT
  // The last beat is registered before the count, so the 32-bit increment
  // does not follow the m_sg_tready input in the same cycle.
  logic subgrid_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      subgrid_sent_q <= 1'b0;
      subgrid_count <= 32'd0;
    end else begin
      subgrid_sent_q <= pop & m_sg_tlast;
      if (subgrid_sent_q)
        subgrid_count <= subgrid_count + 32'd1;
    end
  end

endmodule
