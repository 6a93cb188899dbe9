// Two-flop reset synchronizer with an active-high synchronous output.
module sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The pin goes straight into the first stage and the inversion comes
  // after the last one, so no gate sits in front of the synchronizer.
  logic [1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n[0] <= rst_n_async;
    stage_n[1] <= stage_n[0];
  end

  assign rst = ~stage_n[1];

endmodule
