// AXI4-Stream master that plays a case file into one of the block's input streams.
module axis_source #(
  parameter int DEPTH = 16384,
  parameter string NAME = "stream"
) (
  input  logic         rst_n,          // the neighbour's endpoint is reset with the core
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [131:0] beats [DEPTH];

  int size = 0;                          // beats in the case
  int next = 0;                          // beat on the bus, or the next one to offer
  int limit = 0;                         // beats below this index are offered
  int gap_percent = 0;                   // chance of an idle cycle before a beat
  bit garbage = 0;                       // random words and tlast instead of the case
  int accepted = 0;                      // beats taken since the last restart
  int first_accept_cycle = -1;
  int cycle = 0;
  int errors = 0;
  logic sampled_ready = 0;

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
  end

  // CASE DATA
  task automatic load(input string path, input int count);
    if (count > DEPTH) begin
      $display("BENCH FAIL: %s: %0d beats exceed the bench depth of %0d", NAME, count, DEPTH);
      errors++;
      count = DEPTH;
    end
    $readmemh(path, beats, 0, count - 1);
    size = count;
  endtask

  // The bus is cleared at once, so call this only at a packet start or in reset.
  function automatic void restart(input int first_beat, input int end_beat);
    next = first_beat;
    limit = end_beat;
    accepted = 0;
    first_accept_cycle = -1;
    garbage = 0;
    tvalid = 0;
  endfunction

  function automatic bit idle();
    return !tvalid && next >= limit;
  endfunction

  // DRIVER
  // Called once a cycle after the clk edge. The last sample shows whether that edge took a beat.
  function automatic void drive();
    cycle++;

    if (tvalid && sampled_ready) begin
      if (accepted == 0)
        first_accept_cycle = cycle;
      next++;
      accepted++;
      tvalid = 0;
    end

    if (!rst_n) begin
      tvalid = 0;
    end else if (!tvalid && (garbage || next < limit)) begin
      if ($urandom_range(99) >= gap_percent) begin
        if (garbage) begin
          tdata = {$urandom, $urandom, $urandom, $urandom};
          tlast = $urandom_range(31) == 0;
        end else begin
          tdata = beats[next][127:0];
          tlast = beats[next][128];
        end
        tvalid = 1;
      end
    end
  endfunction

  // Called once the block has settled on the new inputs.
  function automatic void sample();
    sampled_ready = tready;
  endfunction

endmodule
