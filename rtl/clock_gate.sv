// ---------------------------------------------------------------
// clock_gate.sv  integrated clock gate with test enable
// ---------------------------------------------------------------
// Every caller holds enable high while its domain is in reset, so that the
// flops behind the gate are cleared even when the reset starts low without
// an edge, as in a simulation from a random state.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
