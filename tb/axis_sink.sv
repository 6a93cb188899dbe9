// AXI4-Stream slave that takes the subgrid stream and checks every beat against the case.
module axis_sink #(
  parameter int DEPTH = 16384,
  parameter string NAME = "m_sg"
) (
  input  logic         rst_n,          // the neighbour's endpoint is reset with the core
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_PER_SUBGRID = 512;
  localparam int MAX_REPORTS = 4;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_EVERY} ready_mode_t;

  logic [131:0] beats [DEPTH];

  int size = 0;                          // expected beats in the case
  int next = 0;                          // index of the next expected beat
  int limit = 0;                         // beats past this index are unexpected
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_period = 1;
  bit discard = 0;                       // take beats without comparing them
  bit undefined [int];                   // subgrids whose pixels are undefined, checked for tlast only
  int errors = 0;
  int cycle = 0;
  int last_beat_cycle = -1;
  int tlast_cycle [$];                   // cycle of every subgrid's last beat

  logic         sampled_valid = 0;
  logic         sampled_ready = 0;
  logic         sampled_last = 0;
  logic [127:0] sampled_data = '0;
  logic         stalled = 0;             // a beat was offered and refused at the last edge
  logic         stalled_last = 0;
  logic [127:0] stalled_data = '0;

  initial tready = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL: %s: %s", NAME, message);
  endfunction

  // CASE DATA
  task automatic load(input string path, input int count);
    if (count > DEPTH) begin
      fail($sformatf("%0d beats exceed the bench depth of %0d", count, DEPTH));
      count = DEPTH;
    end
    $readmemh(path, beats, 0, count - 1);
    size = count;
  endtask

  function automatic void restart(input int first_beat, input int end_beat);
    next = first_beat;
    limit = end_beat;
    discard = 0;
    undefined.delete();
    tlast_cycle.delete();
  endfunction

  function automatic void ready_high();
    ready_mode = READY_HIGH;
  endfunction

  function automatic void ready_low();
    ready_mode = READY_LOW;
  endfunction

  function automatic void ready_random(input int percent);
    ready_mode = READY_RANDOM;
    ready_percent = percent;
  endfunction

  // tready is high in one cycle of every period.
  function automatic void ready_every(input int period);
    ready_mode = READY_EVERY;
    ready_period = period;
  endfunction

  function automatic bit complete();
    return next >= limit;
  endfunction

  // BEAT CHECK
  function automatic void take(input logic [127:0] data, input logic last);
    int subgrid;
    int beat;
    logic [127:0] expected_data;
    logic expected_last;

    subgrid = next / BEATS_PER_SUBGRID;
    beat = next % BEATS_PER_SUBGRID;
    if (!discard && next >= limit) begin
      fail($sformatf("unexpected beat %0d after the %0d expected, tdata %h", next, limit, data));
    end else if (!discard) begin
      expected_data = beats[next][127:0];
      expected_last = beats[next][128];
      if (data !== expected_data && !undefined.exists(subgrid))
        fail($sformatf("subgrid %0d beat %0d: tdata %h, expected %h", subgrid, beat, data, expected_data));
      if (last !== expected_last)
        fail($sformatf("subgrid %0d beat %0d: tlast %b, expected %b", subgrid, beat, last, expected_last));
    end
    if (last)
      tlast_cycle.push_back(cycle);
    next++;
    last_beat_cycle = cycle;
  endfunction

  // MONITOR
  function automatic void drive();
    cycle++;

    if (sampled_valid && sampled_ready)
      take(sampled_data, sampled_last);

    if (!rst_n)
      tready = 0;
    else
      case (ready_mode)
        READY_HIGH: tready = 1;
        READY_LOW: tready = 0;
        READY_EVERY: tready = cycle % ready_period == 0;
        default: tready = $urandom_range(99) < ready_percent;
      endcase
  endfunction

  // A refused beat must be offered again unchanged. The block may drop it only in reset.
  function automatic void sample();
    if (rst_n && stalled) begin
      if (!tvalid)
        fail("tvalid fell before the beat was taken");
      else if (tdata !== stalled_data || tlast !== stalled_last)
        fail("tdata or tlast changed while the beat waited for tready");
    end
    sampled_valid = tvalid;
    sampled_ready = tready;
    sampled_last = tlast;
    sampled_data = tdata;
    stalled = rst_n && tvalid && !tready;
    stalled_last = tlast;
    stalled_data = tdata;
  endfunction

endmodule
