// AXI4-Lite master for the register port, clocked on the edges where the block's axil_clk rises.
module axil_master (
  input  logic        rst_n,             // the master is reset with the slave
  input  logic        axil_edge,         // the last clk edge was an axil_clk edge
  input  logic        check_enable,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_EDGES = 4000;
  localparam int MAX_REPORTS = 4;

  localparam int RESP_ABORTED = -1;

  typedef struct {
    bit          write;
    bit          read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_address;
    int          aw_delay;               // master cycles before awvalid
    int          w_delay;                // master cycles before wvalid
  } request_t;

  int errors = 0;
  int ready_percent = 100;               // chance of bready and rready in a cycle
  int transfers = 0;

  // RESULTS OF THE LAST REQUEST
  int          result_bresp = RESP_ABORTED;
  int          result_rresp = RESP_ABORTED;
  logic [31:0] result_rdata = '0;
  int          result_clocks = 0;        // clk cycles from the first valid to the last response

  // REQUEST STATE
  request_t pending [$];
  bit active = 0;
  request_t current;
  bit aw_done = 0;
  bit w_done = 0;
  bit b_done = 0;
  bit ar_done = 0;
  bit r_done = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int edges_open = 0;
  int clocks_open = 0;
  int completed = 0;
  int issued = 0;
  event closed;

  // SAMPLED SLAVE OUTPUTS
  logic        sampled_awready = 0;
  logic        sampled_wready = 0;
  logic [1:0]  sampled_bresp = 0;
  logic        sampled_bvalid = 0;
  logic        sampled_arready = 0;
  logic [31:0] sampled_rdata = 0;
  logic [1:0]  sampled_rresp = 0;
  logic        sampled_rvalid = 0;
  logic        b_waiting = 0;            // bvalid refused at the last master edge
  logic        r_waiting = 0;
  logic [1:0]  waiting_bresp = 0;
  logic [31:0] waiting_rdata = 0;
  logic [1:0]  waiting_rresp = 0;
  logic [8:0]  previous_flags = '0;
  logic [31:0] previous_rdata = '0;
  bit          previous_known = 0;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL: s_axil: %s", message);
  endfunction

  // TRANSACTIONS
  task automatic run(input request_t request);
    int ticket;
    ticket = issued;
    issued++;
    pending.push_back(request);
    while (completed <= ticket)
      @(closed);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output int response);
    request_t request;
    request = '{write: 1, read: 0, write_address: address, write_data: data, write_strobe: strobe,
                read_address: '0, aw_delay: 0, w_delay: 0};
    run(request);
    response = result_bresp;
  endtask

  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, output int response);
    request_t request;
    request = '{write: 1, read: 0, write_address: address, write_data: data, write_strobe: strobe,
                read_address: '0, aw_delay: aw_delay, w_delay: w_delay};
    run(request);
    response = result_bresp;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    request_t request;
    request = '{write: 0, read: 1, write_address: '0, write_data: '0, write_strobe: '0,
                read_address: address, aw_delay: 0, w_delay: 0};
    run(request);
    data = result_rdata;
    response = result_rresp;
  endtask

  // Write and read offered in the same cycle.
  task automatic write_read(input logic [11:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [11:0] read_address, input int w_delay,
                            output int write_response, output logic [31:0] read_data, output int read_response);
    request_t request;
    request = '{write: 1, read: 1, write_address: write_address, write_data: data, write_strobe: strobe,
                read_address: read_address, aw_delay: 0, w_delay: w_delay};
    run(request);
    write_response = result_bresp;
    read_data = result_rdata;
    read_response = result_rresp;
  endtask

  function automatic void close(input bit aborted);
    if (aborted) begin
      result_bresp = RESP_ABORTED;
      result_rresp = RESP_ABORTED;
    end
    result_clocks = clocks_open;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    active = 0;
    completed++;
    ->closed;
  endfunction

  // MASTER CYCLE
  function automatic void drive();
    if (active)
      clocks_open++;

    if (axil_edge) begin
      // Response rules, judged on the values seen before this edge
      if (rst_n && check_enable) begin
        if (sampled_bvalid && !(active && current.write && aw_done && w_done && !b_done))
          fail("bvalid without an accepted write address and data");
        if (sampled_rvalid && !(active && current.read && ar_done && !r_done))
          fail("rvalid without an accepted read address");
        if (b_waiting && (!sampled_bvalid || sampled_bresp !== waiting_bresp))
          fail("bvalid or bresp changed before bready");
        if (r_waiting && (!sampled_rvalid || sampled_rdata !== waiting_rdata || sampled_rresp !== waiting_rresp))
          fail("rvalid, rdata or rresp changed before rready");
      end
      b_waiting = rst_n && sampled_bvalid && !bready;
      r_waiting = rst_n && sampled_rvalid && !rready;
      waiting_bresp = sampled_bresp;
      waiting_rdata = sampled_rdata;
      waiting_rresp = sampled_rresp;

      if (active) begin
        edges_open++;
        if (awvalid && sampled_awready) begin
          awvalid = 0;
          aw_done = 1;
        end
        if (wvalid && sampled_wready) begin
          wvalid = 0;
          w_done = 1;
        end
        if (bready && sampled_bvalid && aw_done && w_done && !b_done) begin
          b_done = 1;
          result_bresp = int'(sampled_bresp);
          bready = 0;
        end
        if (arvalid && sampled_arready) begin
          arvalid = 0;
          ar_done = 1;
        end
        if (rready && sampled_rvalid && ar_done && !r_done) begin
          r_done = 1;
          result_rdata = sampled_rdata;
          result_rresp = int'(sampled_rresp);
          rready = 0;
        end

        if (!rst_n) begin
          close(1);
        end else if ((!current.write || b_done) && (!current.read || r_done)) begin
          close(0);
        end else if (edges_open > TIMEOUT_EDGES) begin
          fail($sformatf("no response in %0d cycles (write %b at %h, read %b at %h)", TIMEOUT_EDGES,
                         current.write, current.write_address, current.read, current.read_address));
          close(1);
        end else begin
          if (aw_wait > 0)
            aw_wait--;
          if (w_wait > 0)
            w_wait--;
          if (current.write && !aw_done && !awvalid && aw_wait == 0)
            awvalid = 1;
          if (current.write && !w_done && !wvalid && w_wait == 0)
            wvalid = 1;
          bready = current.write && !b_done && $urandom_range(99) < ready_percent;
          rready = current.read && ar_done && !r_done && $urandom_range(99) < ready_percent;
        end
      end

      // A new request starts on the first master cycle out of reset.
      if (!active && rst_n && pending.size() != 0) begin
        current = pending.pop_front();
        active = 1;
        transfers++;
        aw_done = 0;
        w_done = 0;
        b_done = 0;
        ar_done = 0;
        r_done = 0;
        edges_open = 0;
        clocks_open = 0;
        aw_wait = current.aw_delay;
        w_wait = current.w_delay;
        result_bresp = RESP_ABORTED;
        result_rresp = RESP_ABORTED;
        result_rdata = '0;
        awaddr = current.write_address;
        wdata = current.write_data;
        wstrb = current.write_strobe;
        araddr = current.read_address;
        awvalid = current.write && aw_wait == 0;
        wvalid = current.write && w_wait == 0;
        arvalid = current.read;
        bready = current.write && $urandom_range(99) < ready_percent;
        rready = 0;
      end
    end
  endfunction

  function automatic void sample();
    sampled_awready = awready;
    sampled_wready = wready;
    sampled_bresp = bresp;
    sampled_bvalid = bvalid;
    sampled_arready = arready;
    sampled_rdata = rdata;
    sampled_rresp = rresp;
    sampled_rvalid = rvalid;

    // The slave runs on axil_clk, so its outputs may move only after an axil_clk edge.
    if (check_enable && previous_known && !axil_edge &&
        ({awready, wready, bresp, bvalid, arready, rresp, rvalid} !== previous_flags || rdata !== previous_rdata))
      fail("an output changed on a clk edge that is not an axil_clk edge");
    previous_flags = {awready, wready, bresp, bvalid, arready, rresp, rvalid};
    previous_rdata = rdata;
    previous_known = 1;
  endfunction

endmodule
