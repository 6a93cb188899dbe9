// AXI4-Lite clock, gated from the core clock on the registered phase input.
module clock_div (
  input  logic clk,
  input  logic axil_phase,
  input  logic scan_en,
  output logic axil_clk
);

  // PHASE REGISTER
  // One flop samples the phase and drives the gate enable with no logic
  // after it, so the generated clock sits on the gate output. Feeding back
  // its own output keeps the gate shut on the edge after an open one, which
  // holds the divided clock at or below half the core clock.
  logic gate_open;

  always_ff @(posedge clk) begin
    gate_open <= axil_phase & ~gate_open;
  end

  // GATE
  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

endmodule
