// Four-state reset benches: no control output is unknown once reset is released.
`timescale 1ps/1ps

// Counts, for each watched output, the sampled cycles in which it was unknown.
module reset_x_monitor #(
  parameter int WATCHED = 1
) ();

  string names [WATCHED];
  int    unknown [WATCHED];
  int    first [WATCHED];
  int    samples = 0;
  int    settled = -1;                          // first cycle from which all stayed known
  int    cycle = 0;
  logic  checking = 1'b0;
  logic  any_unknown;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      names[index] = "";
      unknown[index] = 0;
      first[index] = -1;
    end
  end

  task automatic start_cycle(input int number);
    cycle = number;
    any_unknown = 1'b0;
    if (checking) samples++;
  endtask

  task automatic watch(input int index, input string name, input logic bad);
    names[index] = name;
    if (bad) any_unknown = 1'b1;
    if (checking && bad) begin
      unknown[index]++;
      if (first[index] < 0) first[index] = cycle;
    end
  endtask

  task automatic end_cycle();
    if (any_unknown) settled = -1;
    else if (settled < 0) settled = cycle;
  endtask

  task automatic report(input string level);
    int failed;
    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index]) begin
        failed++;
        $display("FAIL %s %s: unknown in %0d of %0d cycles, first in cycle %0d",
                 level, names[index], unknown[index], samples, first[index]);
      end else begin
        $display("PASS %s %s: known in all %0d cycles", level, names[index], samples);
      end
    end
    if (samples == 0) begin
      failed++;
      $display("FAIL %s: no cycle was checked", level);
    end
    $display("%s: every watched output known from cycle %0d on", level, settled);
    $display("reset_x: %0d passed, %0d failed", WATCHED - failed, failed);
  endtask

endmodule

// TOP
// Both resets are held for their minimum lengths from power-up with
// axil_phase toggling, then each is applied alone. Every input is idle: no
// valid is asserted, the sinks are ready and data inputs are unknown.
module reset_x_top_tb;

  localparam int RESET_CYCLES = 8;              // rst_n, and axil_rst_n as 4 axil_clk cycles
  localparam int IDLE_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axil_phase;
  logic         axil_rst_n;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic [127:0] s_vis_tdata;
  logic         s_vis_tvalid;
  logic         s_vis_tready;
  logic         s_vis_tlast;
  logic [127:0] s_scr_tdata;
  logic         s_scr_tvalid;
  logic         s_scr_tready;
  logic         s_scr_tlast;
  logic [127:0] m_sg_tdata;
  logic         m_sg_tvalid;
  logic         m_sg_tready;
  logic         m_sg_tlast;

  idg_top dut (.*);

  reset_x_monitor #(.WATCHED(14)) monitor ();

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // IDLE INPUTS
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_phase = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_rready = 1'b1;
    s_vis_tvalid = 1'b0;
    s_vis_tdata = 'x;
    s_vis_tlast = 'x;
    s_scr_tvalid = 1'b0;
    s_scr_tdata = 'x;
    s_scr_tlast = 'x;
    m_sg_tready = 1'b1;
  end

  // The clock controller drives axil_phase from each clk edge, high in every
  // second cycle.
  always @(posedge clk) begin
    #100 axil_phase <= ~axil_phase;
  end

  // RESETS
  task automatic hold_reset(input logic core, input logic axil);
    @(posedge clk);
    #100;
    if (core) rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #100;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #100;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    monitor.checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    hold_reset(1'b1, 1'b0);
    repeat (IDLE_CYCLES) @(posedge clk);
    hold_reset(1'b0, 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    monitor.report("idg_top");
    $finish;
  end

  // CHECK
  // Sampled 100 ps before each rising edge. Data outputs count only while
  // their valid is asserted.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #789;
    monitor.start_cycle(cycle);
    monitor.watch(0, "s_axil_awready", $isunknown(s_axil_awready));
    monitor.watch(1, "s_axil_wready", $isunknown(s_axil_wready));
    monitor.watch(2, "s_axil_bvalid", $isunknown(s_axil_bvalid));
    monitor.watch(3, "s_axil_arready", $isunknown(s_axil_arready));
    monitor.watch(4, "s_axil_rvalid", $isunknown(s_axil_rvalid));
    monitor.watch(5, "s_vis_tready", $isunknown(s_vis_tready));
    monitor.watch(6, "s_scr_tready", $isunknown(s_scr_tready));
    monitor.watch(7, "m_sg_tvalid", $isunknown(m_sg_tvalid));
    monitor.watch(8, "m_sg_tlast", $isunknown(m_sg_tlast));
    monitor.watch(9, "scan_out", $isunknown(scan_out));
    monitor.watch(10, "s_axil_bresp while bvalid", s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp));
    monitor.watch(11, "s_axil_rresp while rvalid", s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp));
    monitor.watch(12, "s_axil_rdata while rvalid", s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata));
    monitor.watch(13, "m_sg_tdata while tvalid", m_sg_tvalid === 1'b1 && $isunknown(m_sg_tdata));
    monitor.end_cycle();
  end

endmodule

// TILE
// The tile's rst comes from a registered copy of the top's core reset, which
// the shortest rst_n holds for 7 cycles when the synchronizer loses the
// first one.
module reset_x_tile_tb;

  localparam int RESET_CYCLES = 7;
  localparam int IDLE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [2:0]  tile_id;
  logic        fwd_in_valid;
  logic        fwd_in_first;
  logic        fwd_in_last;
  logic [5:0]  fwd_in_group;
  logic        fwd_in_parity;
  logic [79:0] fwd_in_vis;
  logic [15:0] fwd_in_nterm;
  logic [3:0]  fwd_in_nterm_lane;
  logic        fwd_in_nterm_valid;
  logic        fwd_out_valid;
  logic        fwd_out_first;
  logic        fwd_out_last;
  logic [5:0]  fwd_out_group;
  logic        fwd_out_parity;
  logic [79:0] fwd_out_vis;
  logic [15:0] fwd_out_nterm;
  logic [3:0]  fwd_out_nterm_lane;
  logic        fwd_out_nterm_valid;
  logic        ret_in_valid;
  logic [9:0]  ret_in_pixel;
  logic        ret_in_parity;
  logic [39:0] ret_in_re;
  logic [39:0] ret_in_im;
  logic        ret_out_valid;
  logic [9:0]  ret_out_pixel;
  logic        ret_out_parity;
  logic [39:0] ret_out_re;
  logic [39:0] ret_out_im;

  idg_tile dut (.*);

  reset_x_monitor #(.WATCHED(7)) monitor ();

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // IDLE INPUTS
  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    tile_id = 3'd5;
    fwd_in_valid = 1'b0;
    fwd_in_first = 'x;
    fwd_in_last = 'x;
    fwd_in_group = 'x;
    fwd_in_parity = 'x;
    fwd_in_vis = 'x;
    fwd_in_nterm_valid = 1'b0;
    fwd_in_nterm = 'x;
    fwd_in_nterm_lane = 'x;
    ret_in_valid = 1'b0;
    ret_in_pixel = 'x;
    ret_in_parity = 'x;
    ret_in_re = 'x;
    ret_in_im = 'x;
  end

  // RESET
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #100 rst = 1'b0;
    monitor.checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    #100 rst = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #100 rst = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);
    monitor.report("idg_tile");
    $finish;
  end

  // CHECK
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #789;
    monitor.start_cycle(cycle);
    monitor.watch(0, "fwd_out_valid", $isunknown(fwd_out_valid));
    monitor.watch(1, "fwd_out_nterm_valid", $isunknown(fwd_out_nterm_valid));
    monitor.watch(2, "ret_out_valid", $isunknown(ret_out_valid));
    monitor.watch(3, "scan_out", $isunknown(scan_out));
    monitor.watch(4, "fwd_out beat while valid", fwd_out_valid === 1'b1 &&
      $isunknown({fwd_out_first, fwd_out_last, fwd_out_group, fwd_out_parity, fwd_out_vis}));
    monitor.watch(5, "fwd_out_nterm while valid", fwd_out_nterm_valid === 1'b1 &&
      $isunknown({fwd_out_nterm, fwd_out_nterm_lane}));
    monitor.watch(6, "ret_out sum while valid", ret_out_valid === 1'b1 &&
      $isunknown({ret_out_pixel, ret_out_parity, ret_out_re, ret_out_im}));
    monitor.end_cycle();
  end

endmodule
