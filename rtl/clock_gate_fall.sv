module clock_gate_fall (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic clk_inverted;

  // clk_out rises on the falling edges of clk_in that the gate passes
  sg13g2_inv_1 u_inverter (
    .A (clk_in),
    .Y (clk_inverted)
  );

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_inverted),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_out)
  );

endmodule
