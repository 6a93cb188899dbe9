// Self-checking top-level testbench of idg_top, selected by +test=NAME.
module idg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Every cycle runs in the same order: the clock model 30 ps after the clk edge, the reset pins at 50 ps,
  // all drivers at 100 ps and all samples at 110 ps, so the block sees inputs that are stable at its edges
  // and the bench sees its outputs as they stand before the next edge.
  localparam realtime MODEL_POINT = 0.03;
  localparam realtime RESET_POINT = 0.05;
  localparam realtime DRIVE_POINT = 0.1;
  localparam realtime SAMPLE_POINT = 0.11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SUBGRID_COUNT = 12'h014;
  localparam logic [11:0] ADDR_NTERM = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4944_4701;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  localparam int NTERM_WORDS = 512;
  localparam int BEATS_PER_SUBGRID = 512;
  localparam int SCREEN_BEATS = 512;
  localparam int CORE_RESET_MIN = 8;       // clk cycles
  localparam int AXIL_RESET_MIN = 8;       // clk cycles, four axil_clk cycles
  localparam int RESET_ENTRY_EDGES = 3;    // edges before the ports must be quiet
  localparam int MAX_REPORTS = 8;

  // CLOCK AND CONTROL PINS
  logic clk = 0;
  logic rst_n = 0;
  logic axil_rst_n = 0;
  logic axil_phase = 0;

  real period_ns = 0.889;
  int high_ps = 445;
  int low_ps = 444;
  int cycle = 0;

  typedef enum int {PHASE_NORMAL, PHASE_HIGH, PHASE_LOW} phase_mode_t;
  phase_mode_t phase_mode = PHASE_NORMAL;

  // Clock model of the block's axil_clk divider: the master acts on the clk edges that it passes.
  bit model_phase = 0;
  bit model_passed = 0;
  bit model_enable = 0;
  logic axil_edge = 0;

  // Reset windows, counted in edges of each reset's own clock
  int core_low_edges = 0;
  int core_high_edges = 100;
  int core_held_edges = 0;
  int axil_low_edges = 0;
  int axil_high_edges = 100;
  int axil_held_edges = 0;
  bit checks_enabled = 0;

  // DESIGN PORTS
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

  idg_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_phase     (axil_phase),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out),
    .s_vis_tdata    (s_vis_tdata),
    .s_vis_tvalid   (s_vis_tvalid),
    .s_vis_tready   (s_vis_tready),
    .s_vis_tlast    (s_vis_tlast),
    .s_scr_tdata    (s_scr_tdata),
    .s_scr_tvalid   (s_scr_tvalid),
    .s_scr_tready   (s_scr_tready),
    .s_scr_tlast    (s_scr_tlast),
    .m_sg_tdata     (m_sg_tdata),
    .m_sg_tvalid    (m_sg_tvalid),
    .m_sg_tready    (m_sg_tready),
    .m_sg_tlast     (m_sg_tlast)
  );

  axis_source #(.NAME("s_vis")) u_vis (
    .rst_n  (rst_n),
    .tdata  (s_vis_tdata),
    .tvalid (s_vis_tvalid),
    .tlast  (s_vis_tlast),
    .tready (s_vis_tready)
  );

  axis_source #(.NAME("s_scr")) u_scr (
    .rst_n  (rst_n),
    .tdata  (s_scr_tdata),
    .tvalid (s_scr_tvalid),
    .tlast  (s_scr_tlast),
    .tready (s_scr_tready)
  );

  axis_sink #(.NAME("m_sg")) u_sg (
    .rst_n  (rst_n),
    .tdata  (m_sg_tdata),
    .tvalid (m_sg_tvalid),
    .tlast  (m_sg_tlast),
    .tready (m_sg_tready)
  );

  axil_master u_axil (
    .rst_n        (axil_rst_n),
    .axil_edge    (axil_edge),
    .check_enable (checks_enabled),
    .awaddr       (s_axil_awaddr),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .wdata        (s_axil_wdata),
    .wstrb        (s_axil_wstrb),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .bresp        (s_axil_bresp),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .araddr       (s_axil_araddr),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready)
  );

  // RESULT
  string test_name = "";
  string stage = "start";
  int errors = 0;
  int watchdog_cycles = 200000;
  bit stopping = 0;

  function automatic int total_errors();
    return errors + u_vis.errors + u_scr.errors + u_sg.errors + u_axil.errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL: %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("%s: %0d clk cycles of %0d ps, %0d AXI4-Lite transfers", test_name, cycle, high_ps + low_ps,
             u_axil.transfers);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors, last stage %s", test_name, total, stage);
    $finish;
  endtask

  // CYCLE
  // One process runs the clock and every agent, so that a cycle costs few scheduler events.
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1;
      #(MODEL_POINT);
      model_clock();
      #(DRIVE_POINT - MODEL_POINT);
      drive_phase();
      u_vis.drive();
      u_scr.drive();
      u_sg.drive();
      u_axil.drive();
      #(SAMPLE_POINT - DRIVE_POINT);
      u_vis.sample();
      u_scr.sample();
      u_sg.sample();
      u_axil.sample();
      check_resets();
      if (total_errors() > 0)
        stopping = 1;
      #(high_ps / 1000.0 - SAMPLE_POINT);
      clk = 0;
    end
  end

  function automatic void model_clock();
    cycle++;

    axil_edge = model_enable;
    model_phase = axil_phase;
    model_passed = axil_edge;
    model_enable = model_phase && !model_passed;

    if (rst_n)
      core_high_edges++;
    else
      core_low_edges++;
    if (axil_edge) begin
      if (axil_rst_n)
        axil_high_edges++;
      else
        axil_low_edges++;
    end

    if (cycle == 6)
      checks_enabled = 1;
    if (cycle > watchdog_cycles && !stopping) begin
      fail($sformatf("watchdog at cycle %0d in stage '%s'", watchdog_cycles, stage));
      stopping = 1;
    end
  endfunction

  // The master's own clock rises on even clk cycles, and axil_phase is high in the cycle that starts there.
  function automatic void drive_phase();
    case (phase_mode)
      PHASE_HIGH: axil_phase = 1;
      PHASE_LOW: axil_phase = 0;
      default: axil_phase = (cycle % 2) == 0;
    endcase
  endfunction

  // PORT RULES IN RESET
  function automatic void check_resets();
    if (!checks_enabled)
      return;
    if ((!rst_n && core_low_edges >= RESET_ENTRY_EDGES) ||
        (rst_n && core_high_edges <= 1 && core_held_edges >= RESET_ENTRY_EDGES)) begin
      if (s_vis_tready || s_scr_tready)
        fail("an input stream is ready while the core is in reset");
      if (m_sg_tvalid)
        fail("m_sg_tvalid is high while the core is in reset");
    end
    if ((!axil_rst_n && axil_low_edges >= RESET_ENTRY_EDGES) ||
        (axil_rst_n && axil_high_edges <= 1 && axil_held_edges >= RESET_ENTRY_EDGES)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("the AXI4-Lite slave is ready while it is in reset");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("the AXI4-Lite slave responds while it is in reset");
    end
  endfunction

  // A failing run stops a little after its first failure, which keeps mutant runs short.
  initial begin
    while (!stopping)
      @(posedge clk);
    repeat (200) @(posedge clk);
    finish_run();
  end

  // CASE DATA
  string case_root = "tests/cases";
  logic [31:0] size_words [3];
  logic [31:0] nterm_words [NTERM_WORDS];
  logic [31:0] nterm_image [NTERM_WORDS];   // what the table should hold

  int pass_total = 0;
  int subgrid_total = 0;
  int vis_start [$];
  int vis_end [$];
  int scr_start [$];
  int scr_end [$];
  bit pass_first [$];
  bit pass_last [$];
  bit pass_vis_error [$];
  bit pass_scr_error [$];
  int subgrids_before [$];                  // subgrids completed by the passes before this one
  logic [31:0] case_error = 0;

  task automatic load_case(input string name);
    string folder;
    int start;
    int count;
    int expected_length;
    logic [131:0] header;

    void'($value$plusargs("cases=%s", case_root));
    folder = {case_root, "/", name, "/"};
    foreach (size_words[index])
      size_words[index] = 0;
    $readmemh({folder, "size.hex"}, size_words);
    if (size_words[0] == 0 || size_words[1] == 0 || size_words[2] == 0) begin
      fail($sformatf("case %s has no stream data in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "nterm.hex"}, nterm_words);
    foreach (nterm_words[index])
      nterm_image[index] = nterm_words[index];
    u_vis.load({folder, "vis.hex"}, size_words[0]);
    u_scr.load({folder, "scr.hex"}, size_words[1]);
    u_sg.load({folder, "sg.hex"}, size_words[2]);

    // Packets and their expected header and length errors
    start = 0;
    for (int index = 0; index < u_vis.size; index++) begin
      if (u_vis.beats[index][128]) begin
        header = u_vis.beats[start];
        count = int'(header[8:0]);
        expected_length = count == 0 ? 1 : count + 1;
        vis_start.push_back(start);
        vis_end.push_back(index + 1);
        pass_first.push_back(header[16]);
        pass_last.push_back(header[17]);
        pass_vis_error.push_back(count > 256 || index + 1 - start != expected_length);
        start = index + 1;
      end
    end
    start = 0;
    for (int index = 0; index < u_scr.size; index++) begin
      if (u_scr.beats[index][128]) begin
        scr_start.push_back(start);
        scr_end.push_back(index + 1);
        pass_scr_error.push_back(index + 1 - start != SCREEN_BEATS);
        start = index + 1;
      end
    end

    pass_total = vis_start.size();
    subgrid_total = 0;
    case_error = 0;
    for (int pass = 0; pass < pass_total; pass++) begin
      subgrids_before.push_back(subgrid_total);
      if (pass_last[pass])
        subgrid_total++;
      if (pass_vis_error[pass])
        case_error[0] = 1;
      if (pass < scr_start.size() && pass_scr_error[pass])
        case_error[1] = 1;
    end
    subgrids_before.push_back(subgrid_total);
    if (scr_start.size() != pass_total || subgrid_total * BEATS_PER_SUBGRID != u_sg.size) begin
      fail($sformatf("case %s: %0d visibility packets, %0d screen packets, %0d subgrids, %0d output beats",
                     name, pass_total, scr_start.size(), subgrid_total, u_sg.size));
      finish_run();
    end
    $display("%s: case %s, %0d passes, %0d subgrids, expected ERROR %0h", test_name, name, pass_total,
             subgrid_total, case_error);
  endtask

  // Passes first_pass up to end_pass go in, and the subgrids that they complete are expected out.
  function automatic void feed(input int first_pass, input int end_pass);
    u_vis.restart(vis_start[first_pass], vis_end[end_pass - 1]);
    u_scr.restart(scr_start[first_pass], scr_end[end_pass - 1]);
    u_sg.restart(subgrids_before[first_pass] * BEATS_PER_SUBGRID, subgrids_before[end_pass] * BEATS_PER_SUBGRID);
  endfunction

  // Further passes after those fed before, with the subgrid stream going on from where it is.
  function automatic void feed_more(input int first_pass, input int end_pass);
    u_vis.restart(vis_start[first_pass], vis_end[end_pass - 1]);
    u_scr.restart(scr_start[first_pass], scr_end[end_pass - 1]);
    u_sg.limit = subgrids_before[end_pass] * BEATS_PER_SUBGRID;
  endfunction

  // Clears what a test leaves in the bench, so that the next test of the same run starts afresh.
  function automatic void clear_bench();
    vis_start.delete();
    vis_end.delete();
    scr_start.delete();
    scr_end.delete();
    pass_first.delete();
    pass_last.delete();
    pass_vis_error.delete();
    pass_scr_error.delete();
    subgrids_before.delete();
    u_vis.restart(0, 0);
    u_scr.restart(0, 0);
    u_sg.restart(0, 0);
    u_vis.gap_percent = 0;
    u_scr.gap_percent = 0;
    u_sg.ready_high();
    u_axil.ready_percent = 100;
    phase_mode = PHASE_NORMAL;
  endfunction

  function automatic bit streams_done();
    return u_vis.idle() && u_scr.idle() && u_sg.complete();
  endfunction

  // WAITS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_output(input int timeout);
    int start;
    start = cycle;
    while (!streams_done()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("stage '%s' timed out: beat %0d of %0d out, beats %0d of %0d and %0d of %0d in",
                       stage, u_sg.next, u_sg.limit, u_vis.next, u_vis.limit, u_scr.next, u_scr.limit));
        finish_run();
      end
    end
  endtask

  // Waits until the subgrid stream has been silent for the given number of cycles.
  task automatic wait_quiet(input int silence, input int timeout);
    int start;
    start = cycle;
    while (u_sg.cycle - (u_sg.last_beat_cycle < 0 ? 0 : u_sg.last_beat_cycle) < silence) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("the subgrid stream did not stop in stage '%s'", stage));
        finish_run();
      end
    end
  endtask

  // RESETS
  task automatic pulse_reset(input bit core, input bit axil, input int clocks);
    @(posedge clk);
    reset_from_edge(core, axil, clocks);
  endtask

  // Called just after a clk edge. The pins fall at the reset point of the same cycle.
  task automatic reset_from_edge(input bit core, input bit axil, input int clocks);
    #(RESET_POINT);
    if (core) begin
      rst_n = 0;
      core_low_edges = 0;
    end
    if (axil) begin
      axil_rst_n = 0;
      axil_low_edges = 0;
    end

    // The neighbours' stream endpoints are reset with the core and start again at a packet.
    if (core) begin
      #(DRIVE_POINT);
      u_vis.restart(0, 0);
      u_scr.restart(0, 0);
      u_sg.restart(0, 0);
    end

    repeat (clocks) @(posedge clk);
    #(RESET_POINT);
    if (core) begin
      core_held_edges = core_low_edges;
      core_high_edges = 0;
      rst_n = 1;
    end
    if (axil) begin
      axil_held_edges = axil_low_edges;
      axil_high_edges = 0;
      axil_rst_n = 1;
    end
  endtask

  // REGISTER ACCESS
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output int response);
    u_axil.read(address, data, response);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int response;
    u_axil.read(address, data, response);
    if (response != OKAY)
      fail($sformatf("%s: read of %h answered %0d", what, address, response));
    else if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string what);
    logic [31:0] data;
    int response;
    u_axil.read(address, data, response);
    if (response != SLVERR)
      fail($sformatf("%s: read of %h answered %0d, expected SLVERR", what, address, response));
    else if (data !== 0)
      fail($sformatf("%s: read of %h with SLVERR returned %h, expected 0", what, address, data));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int expected, input string what);
    int response;
    u_axil.write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, response, expected));
  endtask

  task automatic set_run(input bit run);
    expect_write(ADDR_CTRL, {31'b0, run}, 4'hF, OKAY, "CTRL");
  endtask

  task automatic load_table();
    stage = "table load";
    for (int word = 0; word < NTERM_WORDS; word++)
      expect_write(ADDR_NTERM + 12'(word * 4), nterm_words[word], 4'hF, OKAY, "NTERM load");
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 16; attempt++) begin
      read_register(ADDR_STATUS, data, response);
      if (response == OKAY && data == 0)
        return;
    end
    fail($sformatf("%s: STATUS still reads %h", what, data));
  endtask

  task automatic bring_up();
    stage = "bring-up";
    rst_n = 0;
    axil_rst_n = 0;
    core_low_edges = 0;
    axil_low_edges = 0;
    cycles(2 * CORE_RESET_MIN);
    #(RESET_POINT);
    core_held_edges = core_low_edges;
    axil_held_edges = axil_low_edges;
    core_high_edges = 0;
    axil_high_edges = 0;
    rst_n = 1;
    axil_rst_n = 1;
    expect_read(ADDR_ID, ID_VALUE, "ID after reset");
    expect_read(ADDR_CTRL, 0, "CTRL after reset");
    wait_core_ready("after reset");
  endtask

  task automatic final_checks(input int passes, input int subgrids, input logic [31:0] error);
    stage = "final checks";
    wait_quiet(600, 40000);
    if (!u_sg.complete())
      fail($sformatf("%0d of %0d subgrid beats arrived", u_sg.next, u_sg.limit));
    expect_read(ADDR_STATUS, 0, "STATUS at the end");
    expect_read(ADDR_PASS_COUNT, passes, "PASS_COUNT at the end");
    expect_read(ADDR_SUBGRID_COUNT, subgrids, "SUBGRID_COUNT at the end");
    expect_read(ADDR_ERROR, error, "ERROR at the end");
  endtask

  // Reads the counters while traffic runs and holds them between what the streams have shown.
  task automatic check_counters(input int passes_fed, input bit single_pass);
    logic [31:0] data;
    int response;
    int done_before;
    int done_after;
    int issue_cycle;

    issue_cycle = u_sg.cycle;
    done_before = 0;
    foreach (u_sg.tlast_cycle[index])
      if (u_sg.tlast_cycle[index] < issue_cycle - 16)
        done_before++;
    read_register(ADDR_SUBGRID_COUNT, data, response);
    done_after = u_sg.tlast_cycle.size();
    if (response != OKAY || int'(data) < done_before || int'(data) > done_after)
      fail($sformatf("SUBGRID_COUNT reads %0d (%0d), %0d to %0d subgrids had left", data, response,
                     done_before, done_after));
    if (single_pass) begin
      read_register(ADDR_PASS_COUNT, data, response);
      if (response != OKAY || int'(data) < done_before || int'(data) > passes_fed)
        fail($sformatf("PASS_COUNT reads %0d (%0d), expected %0d to %0d", data, response, done_before,
                       passes_fed));
    end
  endtask

  // Waits for a point where the subgrid stream is between the given beats of a subgrid.
  task automatic wait_subgrid_beat(input int subgrid, input int low, input int high, input int timeout);
    int start;
    start = cycle;
    while (!(u_sg.next >= subgrid * BEATS_PER_SUBGRID + low && u_sg.next <= subgrid * BEATS_PER_SUBGRID + high)) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("subgrid %0d beat %0d never came in stage '%s'", subgrid, low, stage));
        finish_run();
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    int interval;
    int longest;
    logic [31:0] data;
    int response;

    load_case("workload");
    bring_up();
    load_table();
    set_run(1);
    stage = "workload";
    feed(0, pass_total);

    for (int subgrid = 0; subgrid < subgrid_total; subgrid++) begin
      wait_subgrid_beat(subgrid, 200, 300, 40000);
      read_register(ADDR_STATUS, data, response);
      if (response != OKAY || data != 1)
        fail($sformatf("STATUS reads %h in the middle of pass %0d, expected busy", data, subgrid));
      expect_read(ADDR_PASS_COUNT, subgrid, "PASS_COUNT in the middle of a pass");
      expect_read(ADDR_SUBGRID_COUNT, subgrid, "SUBGRID_COUNT in the middle of a subgrid");
    end
    wait_output(40000);

    longest = 0;
    for (int index = 1; index < u_sg.tlast_cycle.size(); index++) begin
      interval = u_sg.tlast_cycle[index] - u_sg.tlast_cycle[index - 1];
      $display("%s: subgrid %0d ended %0d cycles after subgrid %0d", test_name, index, interval, index - 1);
      if (interval > longest)
        longest = interval;
    end
    if (u_sg.tlast_cycle.size() < 3)
      fail("fewer than three subgrids to measure");
    $display("FIGURE subgrid_cycles %0d", longest);
    if (longest > 16384)
      fail($sformatf("%0d cycles a subgrid in steady state, above 16384", longest));
    final_checks(pass_total, subgrid_total, case_error);
  endtask

  // Any case, fed with random gaps and random back-pressure.
  task automatic test_case(input string name);
    load_case(name);
    bring_up();
    load_table();
    set_run(1);
    stage = {"case ", name};
    u_vis.gap_percent = $urandom_range(30);
    u_scr.gap_percent = $urandom_range(30);
    u_sg.ready_random(60 + $urandom_range(40));
    feed(0, pass_total);
    while (!streams_done()) begin
      cycles(3000);
      check_counters(pass_total, 0);
    end
    final_checks(pass_total, subgrid_total, case_error);
  endtask

  // Passes go in one at a time, so the error flags can be checked after each.
  task automatic test_errors();
    logic [31:0] expected;
    logic [31:0] data;
    int response;

    load_case("errors");
    bring_up();
    load_table();
    set_run(1);
    u_sg.ready_random(70);
    expected = 0;
    for (int pass = 0; pass < pass_total; pass++) begin
      stage = $sformatf("errors pass %0d", pass);
      u_vis.restart(vis_start[pass], vis_end[pass]);
      u_scr.restart(scr_start[pass], scr_end[pass]);
      u_sg.limit = subgrids_before[pass + 1] * BEATS_PER_SUBGRID;
      wait_output(40000);
      expect_read(ADDR_PASS_COUNT, pass + 1, "PASS_COUNT after a pass");
      expected[0] = expected[0] | pass_vis_error[pass];
      expected[1] = expected[1] | pass_scr_error[pass];
      expect_read(ADDR_ERROR, expected, $sformatf("ERROR after pass %0d", pass));

      // Write one clears only the bits that are written as one, and only through a strobed byte.
      if (expected != 0) begin
        expect_write(ADDR_ERROR, 32'h3, 4'hE, OKAY, "ERROR without the strobe of byte 0");
        expect_write(ADDR_ERROR, 32'h0, 4'hF, OKAY, "ERROR written with zeros");
        expect_read(ADDR_ERROR, expected, "ERROR after writes that clear nothing");
        if (expected == 3) begin
          expect_write(ADDR_ERROR, 32'h1, 4'h1, OKAY, "ERROR clear vis_hdr");
          expect_read(ADDR_ERROR, 32'h2, "ERROR after clearing vis_hdr");
        end
        expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, OKAY, "ERROR clear");
        read_register(ADDR_ERROR, data, response);
        if (response != OKAY || data != 0)
          fail($sformatf("ERROR reads %h after clearing", data));
        expected = 0;
      end
    end
    if (case_error != 3)
      fail("the errors case sets no header or screen length error");
    final_checks(pass_total, subgrid_total, 0);
  endtask

  task automatic test_backpressure();
    int hold;
    load_case("small");
    bring_up();
    load_table();
    set_run(1);
    stage = "back-pressure hold";
    u_sg.ready_low();
    feed(0, pass_total);
    hold = 6000 + $urandom_range(2000);
    cycles(hold);
    if (!m_sg_tvalid)
      fail("no subgrid beat is waiting after the hold");
    expect_read(ADDR_SUBGRID_COUNT, 0, "SUBGRID_COUNT while the stream is held");

    stage = "back-pressure random";
    u_sg.ready_random(10);
    wait_subgrid_beat(1, 100, 511, 60000);
    u_sg.ready_random(50);
    wait_subgrid_beat(3, 0, 511, 60000);
    u_sg.ready_low();
    cycles(3000 + $urandom_range(1000));
    u_sg.ready_random(80);
    wait_output(60000);
    final_checks(pass_total, subgrid_total, 0);
  endtask

  task automatic test_reset_core();
    int release_cycle;
    logic [31:0] data;
    int response;

    load_case("small");
    bring_up();
    load_table();
    set_run(1);
    stage = "traffic before the core reset";
    u_sg.ready_random(70);
    feed(0, pass_total);

    // First reset with a screen packet and a subgrid half through
    while (!(u_sg.next > BEATS_PER_SUBGRID && u_sg.next % BEATS_PER_SUBGRID != 0 &&
          u_scr.next % SCREEN_BEATS > 32 && u_scr.next % SCREEN_BEATS < SCREEN_BEATS - 32))
      @(posedge clk);
    stage = "core reset in mid-traffic";
    $display("%s: core reset at subgrid beat %0d, screen beat %0d", test_name, u_sg.next, u_scr.next);
    u_vis.gap_percent = 85;
    fork
      pulse_reset(1, 0, 120);
      begin
        while (core_low_edges < RESET_ENTRY_EDGES)
          @(posedge clk);
        expect_read(ADDR_ID, ID_VALUE, "ID during a core reset");
        expect_read(ADDR_CTRL, 1, "CTRL during a core reset");
        read_register(ADDR_STATUS, data, response);
        if (response != OKAY || data[1] != 1)
          fail($sformatf("STATUS reads %h (%0d) during a core reset, expected core_reset", data, response));
        expect_read_error(ADDR_NTERM + 12'h10, "NTERM during a core reset");
        expect_write(ADDR_NTERM + 12'h10, ~nterm_image[4], 4'hF, SLVERR, "NTERM during a core reset");
        if (rst_n)
          fail("the AXI4-Lite checks outlasted the core reset");
      end
    join

    // Streams and AXI4-Lite are offered in the first cycle after the reset
    release_cycle = u_scr.cycle;
    feed(0, pass_total);
    fork
      expect_read(ADDR_ID, ID_VALUE, "ID after a core reset");
    join_none

    // Second reset with a visibility packet half through
    while (!(u_vis.next > vis_start[0] + 1 && u_vis.next < vis_end[0]))
      @(posedge clk);
    $display("%s: first screen beat taken on clk edge %0d after rst_n rose", test_name,
             u_scr.first_accept_cycle - release_cycle - 1);
    stage = "core reset in a visibility packet";
    $display("%s: core reset at visibility beat %0d", test_name, u_vis.next);
    pulse_reset(1, 0, CORE_RESET_MIN + $urandom_range(8));
    u_vis.gap_percent = 0;
    feed(0, pass_total);
    wait_core_ready("after a core reset");
    expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT after a core reset");
    expect_read(ADDR_SUBGRID_COUNT, 0, "SUBGRID_COUNT after a core reset");
    stage = "traffic after the core resets";
    wait_output(60000);
    final_checks(pass_total, subgrid_total, 0);
  endtask

  task automatic test_reset_axil();
    int started;
    int stopped;
    int response;

    load_case("small");
    bring_up();
    load_table();
    set_run(1);
    stage = "traffic before the AXI4-Lite reset";
    u_sg.ready_random(80);
    feed(0, pass_total);
    wait_subgrid_beat(1, 40, 400, 40000);

    // Reset after the write address was taken and before the data is offered
    stage = "AXI4-Lite reset in a write";
    started = (u_sg.next + BEATS_PER_SUBGRID - 1) / BEATS_PER_SUBGRID;
    fork
      begin
        u_axil.write_split(ADDR_ERROR, 32'h0, 4'hF, 0, 12, response);
        if (response != ABORTED)
          fail($sformatf("a write cut by the AXI4-Lite reset answered %0d", response));
      end
      begin
        while (!u_axil.aw_done)
          @(posedge clk);
        cycles(1 + $urandom_range(3));
        pulse_reset(0, 1, 24);
      end
      begin
        // Issued in reset, so it starts on the first master cycle after it
        while (axil_rst_n)
          @(posedge clk);
        cycles(2);
        expect_read(ADDR_CTRL, 0, "CTRL after the AXI4-Lite reset");
        if (axil_high_edges > 8)
          fail("the first read after the AXI4-Lite reset took more than eight master cycles");
      end
    join
    expect_read(ADDR_ID, ID_VALUE, "ID after the AXI4-Lite reset");

    // The pass in progress finishes and no other starts
    stage = "run cleared by the AXI4-Lite reset";
    wait_quiet(3000, 40000);
    stopped = u_sg.next / BEATS_PER_SUBGRID;
    if (u_sg.next % BEATS_PER_SUBGRID != 0)
      fail($sformatf("the subgrid stream stopped at beat %0d, inside a subgrid", u_sg.next));
    if (stopped < started || stopped > started + 1 || stopped >= subgrid_total)
      fail($sformatf("%0d subgrids came out after the reset, %0d had started", stopped, started));
    expect_read(ADDR_PASS_COUNT, stopped, "PASS_COUNT with run cleared");
    expect_read(ADDR_STATUS, 0, "STATUS with run cleared");

    stage = "traffic after run is set again";
    set_run(1);
    wait_output(40000);
    final_checks(pass_total, subgrid_total, 0);
  endtask

  // An n-term write with the reset starting at each clk cycle of the transfer, from a random state.
  task automatic reset_in_transfer(input bit core, input bit axil, input int offset);
    int word;
    int other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int response;
    int write_response;
    bit busy_garbage;

    // Random state, after a reset that ends whatever ran before
    busy_garbage = core && (offset % 2 == 1);
    if (core) begin
      stage = "random traffic";
      pulse_reset(1, 0, CORE_RESET_MIN);
      u_vis.garbage = 1;
      u_scr.garbage = 1;
      u_vis.gap_percent = $urandom_range(50);
      u_scr.gap_percent = $urandom_range(50);
      u_sg.ready_random($urandom_range(100));
      u_sg.discard = 1;
      if (busy_garbage)
        set_run(1);
      cycles(16 + $urandom_range(busy_garbage ? 600 : 200));
      if (busy_garbage)
        set_run(0);
    end
    for (int access = $urandom_range(3); access > 0; access--)
      read_register(12'($urandom_range(5) * 4), data, response);

    word = $urandom_range(NTERM_WORDS - 1);
    other = (word & ~7) | ((word + 1 + $urandom_range(6)) & 7);
    old_value = nterm_image[word];
    new_value = old_value ^ (32'h1 << $urandom_range(31)) ^ $urandom;

    stage = $sformatf("reset %0d%0d at offset %0d", core, axil, offset);
    fork
      u_axil.write(ADDR_NTERM + 12'(word * 4), new_value, 4'hF, write_response);
      begin
        while (!u_axil.active)
          @(posedge clk);
        repeat (offset) @(posedge clk);
        reset_from_edge(core, axil, core ? CORE_RESET_MIN : AXIL_RESET_MIN);
      end
    join
    u_vis.restart(0, 0);
    u_scr.restart(0, 0);
    u_sg.restart(0, 0);

    // The word holds its old or its new value, as the response says
    if (!axil && write_response == ABORTED)
      fail("an n-term write was lost in a core reset");
    wait_core_ready("after a reset in an n-term write");
    read_register(ADDR_NTERM + 12'(word * 4), data, response);
    if (response != OKAY)
      fail($sformatf("n-term read answered %0d after the reset", response));
    else if (write_response == OKAY && data !== new_value)
      fail($sformatf("NTERM[%0d] reads %h after a write that answered OKAY with %h", word, data, new_value));
    else if (write_response == SLVERR && data !== old_value)
      fail($sformatf("NTERM[%0d] reads %h after a write that answered SLVERR, expected %h", word, data, old_value));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("NTERM[%0d] reads %h, neither %h nor %h", word, data, old_value, new_value));
    expect_read(ADDR_NTERM + 12'(other * 4), nterm_image[other], "NTERM word beside the one written");
    if (data !== old_value)
      expect_write(ADDR_NTERM + 12'(word * 4), old_value, 4'hF, OKAY, "NTERM restore");
    if (axil)
      expect_read(ADDR_CTRL, 0, "CTRL after an AXI4-Lite reset");

    // A pass after a core reset runs until its first eight groups are out and right
    if (core) begin
      stage = $sformatf("pass after reset %0d%0d at offset %0d", core, axil, offset);
      u_vis.gap_percent = 0;
      u_scr.gap_percent = 0;
      u_sg.ready_high();
      feed(0, 1);
      set_run(1);
      wait_subgrid_beat(0, 64, BEATS_PER_SUBGRID, 6000);
      set_run(0);
    end
  endtask

  task automatic test_reset_min();
    int length;

    load_case("small");
    bring_up();
    load_table();
    stage = "n-term write length";
    expect_write(ADDR_NTERM + 12'h20, nterm_image[8], 4'hF, OKAY, "NTERM");
    length = u_axil.result_clocks;
    $display("%s: an n-term write takes %0d clk cycles", test_name, length);

    // Core alone, both together, then AXI4-Lite alone
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length + 2; offset++)
        reset_in_transfer(kind != 2, kind != 0, offset);
      if (kind == 1)
        pulse_reset(1, 0, CORE_RESET_MIN);
    end

    stage = "passes after the resets";
    feed(0, 2);
    set_run(1);
    wait_output(20000);
    final_checks(2, 2, 0);
  endtask

  task automatic test_nterm();
    int word;
    logic [31:0] value;

    load_case("small");
    bring_up();

    // Load in halves through the byte strobes, then read all back
    stage = "table load with strobes";
    for (int index = 0; index < NTERM_WORDS; index++) begin
      value = nterm_words[index];
      if (index % 3 == 0) begin
        expect_write(ADDR_NTERM + 12'(index * 4), value, 4'hF, OKAY, "NTERM");
      end else begin
        expect_write(ADDR_NTERM + 12'(index * 4), {16'($urandom), value[15:0]}, 4'h3, OKAY, "NTERM low half");
        expect_write(ADDR_NTERM + 12'(index * 4), {value[31:16], 16'($urandom)}, 4'hC, OKAY, "NTERM high half");
      end
    end
    stage = "table read back";
    for (int index = 0; index < NTERM_WORDS; index++)
      expect_read(ADDR_NTERM + 12'(index * 4), nterm_words[index], "NTERM read back");

    // Access with run set and no pass loaded, so the core is idle
    stage = "n-term access with run set and the core idle";
    word = $urandom_range(NTERM_WORDS - 1);
    set_run(1);
    cycles(8);
    expect_read(ADDR_STATUS, 0, "STATUS with run set and no pass");
    expect_write(ADDR_NTERM + 12'(word * 4), ~nterm_image[word], 4'hF, SLVERR, "NTERM with run set");
    expect_read_error(ADDR_NTERM + 12'(word * 4), "NTERM with run set");
    set_run(0);
    expect_read(ADDR_NTERM + 12'(word * 4), nterm_image[word], "NTERM after a write with run set");

    // Access in a core reset, with run clear and the core idle
    stage = "n-term write in a core reset";
    word = $urandom_range(NTERM_WORDS - 1);
    fork
      pulse_reset(1, 0, 60);
      begin
        while (core_low_edges < RESET_ENTRY_EDGES)
          @(posedge clk);
        expect_write(ADDR_NTERM + 12'(word * 4), ~nterm_image[word], 4'hF, SLVERR, "NTERM in a core reset");
        expect_read_error(ADDR_NTERM + 12'(word * 4), "NTERM in a core reset");
        if (rst_n)
          fail("the n-term accesses outlasted the core reset");
      end
    join
    wait_core_ready("after the core reset");
    expect_read(ADDR_NTERM + 12'(word * 4), nterm_image[word], "NTERM after a write in reset");

    // Access while running
    stage = "n-term access while running";
    set_run(1);
    feed(0, pass_total);
    wait_subgrid_beat(0, 60, 300, 20000);
    word = $urandom_range(NTERM_WORDS - 1);
    expect_write(ADDR_NTERM + 12'(word * 4), ~nterm_image[word], 4'hF, SLVERR, "NTERM while running");
    expect_read_error(ADDR_NTERM + 12'(word * 4), "NTERM while running");

    // Run cleared in the middle of a pass: that pass finishes, the next waits for run
    stage = "run cleared in a pass";
    wait_subgrid_beat(1, 60, 300, 20000);
    set_run(0);
    expect_write(ADDR_NTERM + 12'(word * 4), ~nterm_image[word], 4'hF, SLVERR, "NTERM while the last pass runs");
    wait_quiet(3000, 20000);
    if (u_sg.next != 2 * BEATS_PER_SUBGRID)
      fail($sformatf("%0d subgrid beats with run cleared in the second pass, expected %0d", u_sg.next,
                     2 * BEATS_PER_SUBGRID));
    expect_read(ADDR_PASS_COUNT, 2, "PASS_COUNT with run cleared");
    expect_read(ADDR_STATUS, 0, "STATUS with run cleared");
    expect_read(ADDR_NTERM + 12'(word * 4), nterm_image[word], "NTERM after writes while running");
    value = nterm_image[word] ^ 32'h0001_8000;
    expect_write(ADDR_NTERM + 12'(word * 4), value, 4'hF, OKAY, "NTERM when idle");
    expect_read(ADDR_NTERM + 12'(word * 4), value, "NTERM when idle");
    expect_write(ADDR_NTERM + 12'(word * 4), nterm_image[word], 4'hF, OKAY, "NTERM restore");

    stage = "run set again";
    set_run(1);
    wait_output(40000);
    final_checks(pass_total, subgrid_total, 0);
  endtask

  task automatic test_axil_phase();
    int start;
    logic [31:0] data;
    int response;

    load_case("small");
    bring_up();
    load_table();
    set_run(1);
    feed(0, pass_total);

    // Stuck high: the block clocks itself on every second edge, and the master follows
    stage = "axil_phase stuck high";
    phase_mode = PHASE_HIGH;
    cycles(4);
    expect_read(ADDR_ID, ID_VALUE, "ID with axil_phase high");
    expect_write(ADDR_ERROR, 0, 4'hF, OKAY, "ERROR with axil_phase high");
    expect_read(ADDR_CTRL, 1, "CTRL with axil_phase high");
    expect_read(ADDR_ERROR, 0, "ERROR with axil_phase high");
    read_register(ADDR_STATUS, data, response);
    if (response != OKAY || data[1] != 0)
      fail($sformatf("STATUS reads %h (%0d) with axil_phase high", data, response));
    wait_subgrid_beat(1, 0, 400, 20000);

    // Stuck low: a read is in flight when the clock stops
    stage = "axil_phase stuck low";
    phase_mode = PHASE_NORMAL;
    cycles(4);
    fork
      expect_read(ADDR_ID, ID_VALUE, "ID across a stopped axil_clk");
      begin
        while (!u_axil.active)
          @(posedge clk);
        phase_mode = PHASE_LOW;
        start = cycle;
        while (u_sg.next < 3 * BEATS_PER_SUBGRID) begin
          @(posedge clk);
          if (cycle - start > 20000) begin
            fail("the core stopped with axil_phase low");
            finish_run();
          end
        end
        cycles(200);
        phase_mode = PHASE_NORMAL;
      end
    join

    stage = "axil_phase normal";
    expect_read(ADDR_CTRL, 1, "CTRL after axil_phase returned");
    wait_output(40000);
    final_checks(pass_total, subgrid_total, 0);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h020, 12'h024, 12'h044, 12'h084, 12'h104, 12'h204,
                                   12'h404, 12'h7FC, 12'h3F8};
    logic [31:0] data;
    int response;
    int write_response;
    int word;

    load_case("small");
    bring_up();
    u_axil.ready_percent = 60;

    stage = "register reset values";
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 0, "CTRL");
    expect_read(ADDR_STATUS, 0, "STATUS");
    expect_read(ADDR_ERROR, 0, "ERROR");
    expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT");
    expect_read(ADDR_SUBGRID_COUNT, 0, "SUBGRID_COUNT");

    stage = "read-only registers";
    expect_write(ADDR_ID, 32'h0, 4'hF, OKAY, "ID write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    expect_write(ADDR_PASS_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "PASS_COUNT write");
    expect_write(ADDR_SUBGRID_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "SUBGRID_COUNT write");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, OKAY, "ERROR write");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, 0, "STATUS after a write");
    expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT after a write");
    expect_read(ADDR_SUBGRID_COUNT, 0, "SUBGRID_COUNT after a write");
    expect_read(ADDR_ERROR, 0, "ERROR after a write");

    stage = "CTRL strobes";
    expect_write(ADDR_CTRL, 32'h1, 4'h0, OKAY, "CTRL without strobes");
    expect_read(ADDR_CTRL, 0, "CTRL after a write without strobes");
    expect_write(ADDR_CTRL, 32'h1, 4'hE, OKAY, "CTRL without byte 0");
    expect_read(ADDR_CTRL, 0, "CTRL after a write without byte 0");
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, "CTRL");
    expect_read(ADDR_CTRL, 1, "CTRL reserved bits");
    expect_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, "CTRL");
    expect_read(ADDR_CTRL, 0, "CTRL cleared");

    stage = "write address and data apart";
    u_axil.write_split(ADDR_CTRL, 32'h1, 4'hF, 3, 0, response);
    if (response != OKAY)
      fail($sformatf("CTRL write with the data first answered %0d", response));
    expect_read(ADDR_CTRL, 1, "CTRL after a write with the data first");
    u_axil.write_split(ADDR_CTRL, 32'h0, 4'hF, 0, 3, response);
    if (response != OKAY)
      fail($sformatf("CTRL write with the address first answered %0d", response));
    expect_read(ADDR_CTRL, 0, "CTRL after a write with the address first");

    stage = "unmapped addresses";
    foreach (unmapped[index]) begin
      expect_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
      expect_read_error(unmapped[index], "unmapped read");
    end
    expect_read(ADDR_CTRL, 0, "CTRL after unmapped writes");
    expect_read(ADDR_ERROR, 0, "ERROR after unmapped writes");

    load_table();
    u_axil.ready_percent = 60;

    // A write and a read offered together: the write goes first
    stage = "write before read";
    word = $urandom_range(NTERM_WORDS - 1);
    u_axil.write_read(ADDR_NTERM + 12'(word * 4), ~nterm_image[word], 4'hF, ADDR_NTERM + 12'(word * 4), 0,
                      write_response, data, response);
    if (write_response != OKAY || response != OKAY || data !== ~nterm_image[word])
      fail($sformatf("write and read of NTERM together: %0d, %0d, read %h, expected %h", write_response,
                     response, data, ~nterm_image[word]));
    u_axil.write_read(ADDR_NTERM + 12'(word * 4), nterm_image[word], 4'hF, ADDR_NTERM + 12'(word * 4), 0,
                      write_response, data, response);
    if (write_response != OKAY || response != OKAY || data !== nterm_image[word])
      fail($sformatf("NTERM restore with a read: %0d, %0d, read %h", write_response, response, data));

    // Data held back behind a read must not lock the port
    u_axil.write_read(ADDR_CTRL, 32'h1, 4'hF, ADDR_CTRL, 6, write_response, data, response);
    if (write_response != OKAY || response != OKAY || data[31:1] != 0)
      fail($sformatf("write with late data and a read: %0d, %0d, read %h", write_response, response, data));
    expect_write(ADDR_CTRL, 32'h0, 4'hF, OKAY, "CTRL");

    stage = "traffic";
    feed(0, pass_total);
    u_sg.ready_high();
    u_axil.write_read(ADDR_CTRL, 32'h1, 4'hF, ADDR_CTRL, 0, write_response, data, response);
    if (write_response != OKAY || response != OKAY || data != 1)
      fail($sformatf("write and read of CTRL together: %0d, %0d, read %h", write_response, response, data));
    wait_subgrid_beat(0, 100, 400, 20000);
    expect_read(ADDR_STATUS, 1, "STATUS during a pass");
    while (!streams_done()) begin
      check_counters(pass_total, 1);
      cycles($urandom_range(300));
    end
    final_checks(pass_total, subgrid_total, 0);

    stage = "counters in a core reset";
    fork
      pulse_reset(1, 0, 48);
      begin
        while (core_low_edges < RESET_ENTRY_EDGES)
          @(posedge clk);
        cycles(2);
        expect_read(ADDR_STATUS, 2, "STATUS in a core reset");
        expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT in a core reset");
        expect_read(ADDR_SUBGRID_COUNT, 0, "SUBGRID_COUNT in a core reset");
        expect_read(ADDR_CTRL, 1, "CTRL in a core reset");
      end
    join
    wait_core_ready("after the core reset");
  endtask

  // Second passes that end their group 0 17 or 19 cycles after the first pass's group 63, and every
  // pixel compared with the model. The last two subgrids get a preamble between their passes, because
  // run is cleared and set again while their first pass runs.
  task automatic test_spacing();
    load_case("spacing");
    bring_up();
    load_table();
    set_run(1);
    stage = "spacing from the counts";
    feed(0, pass_total);
    for (int subgrid = subgrid_total - 2; subgrid < subgrid_total; subgrid++) begin
      wait_subgrid_beat(subgrid, 0, 0, 40000);
      stage = $sformatf("preamble in subgrid %0d", subgrid);
      set_run(0);
      set_run(1);
      if (u_sg.next != subgrid * BEATS_PER_SUBGRID)
        fail($sformatf("subgrid %0d began to leave before run was set again", subgrid));
    end
    wait_output(20000);
    final_checks(pass_total, subgrid_total, 0);
  endtask

  // Passes without first after a pass with last, under an output that takes one beat in 33 cycles for
  // longer than the passes would take if none waited. The subgrids of such passes are undefined and
  // checked for tlast only. The subgrid released before them and those after are compared in full.
  task automatic test_interlock();
    load_case("interlock");
    bring_up();
    load_table();
    set_run(1);
    stage = "interlock with a slow output";
    feed(0, pass_total);
    for (int pass = 0; pass < pass_total; pass++)
      if (!pass_first[pass] && (pass == 0 || pass_last[pass - 1]))
        u_sg.undefined[subgrids_before[pass]] = 1;
    if (u_sg.undefined.num() == 0)
      fail("the interlock case has no pass without first after a pass with last");
    u_sg.ready_every(33);
    cycles(16000);
    stage = "interlock with the output ready";
    u_sg.ready_high();
    wait_output(20000);
    if (u_sg.tlast_cycle.size() != subgrid_total)
      fail($sformatf("%0d subgrids ended with tlast, expected %0d", u_sg.tlast_cycle.size(), subgrid_total));
    final_checks(pass_total, subgrid_total, 0);
  endtask

  // Waits until the input streams have delivered every beat given to them.
  task automatic wait_loaded(input int timeout);
    int start;
    start = cycle;
    while (!(u_vis.idle() && u_scr.idle())) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("the input streams stalled in stage '%s'", stage));
        finish_run();
      end
    end
    cycles(16);
  endtask

  // Two passes loaded with run clear, then run set and a third pass fed: a preamble before the first
  // pass and none after. This is done with a preamble pending from the table load and again without
  // one, and the first subgrid must take as long from run in both.
  task automatic test_run_edge();
    int run_cycle [2];
    int latency [2];
    int interval;

    load_case("run_edge");
    bring_up();
    load_table();
    if (pass_total != 5)
      fail($sformatf("the run edge case has %0d passes, expected 5", pass_total));

    stage = "passes loaded after the table";
    feed(0, 2);
    wait_loaded(4000);
    if (u_sg.next != 0)
      fail("a subgrid beat left while run was clear");
    set_run(1);
    run_cycle[0] = u_sg.cycle;
    stage = "run set after the table load";
    feed_more(2, 3);
    wait_output(20000);

    stage = "passes loaded with run cleared";
    set_run(0);
    feed_more(3, 5);
    wait_loaded(4000);
    if (u_sg.next != 3 * BEATS_PER_SUBGRID)
      fail("a subgrid beat left while run was clear");
    set_run(1);
    run_cycle[1] = u_sg.cycle;
    stage = "run set again";
    wait_output(20000);

    // Passes of 40 end 64 x 40 cycles apart
    foreach (u_sg.tlast_cycle[index]) begin
      if (index == 0 || index == 3)
        continue;
      interval = u_sg.tlast_cycle[index] - u_sg.tlast_cycle[index - 1];
      $display("%s: subgrid %0d ended %0d cycles after subgrid %0d", test_name, index, interval, index - 1);
      if (interval != 2560)
        fail($sformatf("subgrid %0d ended %0d cycles after subgrid %0d, expected 2560", index, interval,
                       index - 1));
    end
    if (u_sg.tlast_cycle.size() == 5) begin
      latency[0] = u_sg.tlast_cycle[0] - run_cycle[0];
      latency[1] = u_sg.tlast_cycle[3] - run_cycle[1];
      $display("%s: first subgrid out %0d and %0d cycles after run was set", test_name, latency[0], latency[1]);
      if (latency[1] - latency[0] > 2 || latency[0] - latency[1] > 2)
        fail($sformatf("the first subgrid after run took %0d cycles with a preamble pending and %0d without",
                       latency[0], latency[1]));
    end
    final_checks(pass_total, subgrid_total, 0);
  endtask

  // Accesses with address bits 1:0 set
  task automatic test_address_bits();
    logic [31:0] table_value;
    logic [31:0] pair_value;
    logic [15:0] odd_value;

    bring_up();
    table_value = $urandom;
    pair_value = $urandom;
    odd_value = 16'($urandom);
    expect_write(ADDR_NTERM + 12'h1C, table_value, 4'hF, OKAY, "NTERM[7]");
    expect_write(ADDR_NTERM, pair_value, 4'hF, OKAY, "NTERM[0]");

    stage = "register accesses with address bits 1:0 set";
    expect_read(12'h001, ID_VALUE, "ID at 0x001");
    expect_write(12'h006, 32'h1, 4'h1, OKAY, "CTRL at 0x006");
    expect_read(ADDR_CTRL, 1, "CTRL after a write at 0x006");
    expect_write(12'h007, 32'h0, 4'h1, OKAY, "CTRL at 0x007");
    expect_read(12'h005, 0, "CTRL at 0x005");

    stage = "n-term accesses with address bits 1:0 set";
    expect_read(12'h81E, table_value, "NTERM[7] at 0x81E");
    expect_write(12'h802, {odd_value, 16'($urandom)}, 4'hC, OKAY, "odd pixel of NTERM[0] at 0x802");
    expect_read(ADDR_NTERM, {odd_value, pair_value[15:0]}, "NTERM[0] after a store at 0x802");
    expect_read(12'h803, {odd_value, pair_value[15:0]}, "NTERM[0] at 0x803");
    expect_read(ADDR_NTERM + 12'h1C, table_value, "NTERM[7] after a store at 0x802");

    stage = "unmapped addresses with bits 1:0 set";
    expect_write(12'h01B, 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write at 0x01B");
    expect_read_error(12'h01B, "unmapped read at 0x01B");
    expect_read_error(12'h7FF, "unmapped read at 0x7FF");
    expect_read(ADDR_CTRL, 0, "CTRL after unmapped accesses");
    expect_read(ADDR_STATUS, 0, "STATUS at the end");
  endtask

  // TEST SELECTION
  // +test takes one name, or several joined by commas that run one after the other, each from a reset.
  task automatic run_test(input string name);
    test_name = name;
    case (name)
      "workload": begin
        watchdog_cycles = cycle + 80000;
        test_workload();
      end
      "counts", "saturate": begin
        watchdog_cycles = cycle + 80000;
        test_case(name);
      end
      "errors_stream": begin
        watchdog_cycles = cycle + 80000;
        test_case("errors");
      end
      "errors": begin
        watchdog_cycles = cycle + 120000;
        test_errors();
      end
      "backpressure": begin
        watchdog_cycles = cycle + 60000;
        test_backpressure();
      end
      "reset_core": begin
        watchdog_cycles = cycle + 60000;
        test_reset_core();
      end
      "reset_axil": begin
        watchdog_cycles = cycle + 60000;
        test_reset_axil();
      end
      "reset_min": begin
        watchdog_cycles = cycle + 100000;
        test_reset_min();
      end
      "nterm": begin
        watchdog_cycles = cycle + 60000;
        test_nterm();
      end
      "axil_phase": begin
        watchdog_cycles = cycle + 60000;
        test_axil_phase();
      end
      "registers": begin
        watchdog_cycles = cycle + 60000;
        test_registers();
      end
      "address_bits": begin
        watchdog_cycles = cycle + 20000;
        test_address_bits();
      end
      "spacing": begin
        watchdog_cycles = cycle + 80000;
        test_spacing();
      end
      "interlock": begin
        watchdog_cycles = cycle + 80000;
        test_interlock();
      end
      "run_edge": begin
        watchdog_cycles = cycle + 60000;
        test_run_edge();
      end
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    int seed;
    string tests;
    string names [$];
    int start;

    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    start = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        names.push_back(tests.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (names[index]) begin
      if (index > 0)
        clear_bench();
      run_test(names[index]);
    end
    test_name = tests;
    finish_run();
  end

endmodule
