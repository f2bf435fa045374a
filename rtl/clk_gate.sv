// Integrated clock gate from the kit, for functional and selector gating.
module clk_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic clk_o
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk_i),
    .ENA  (enable_i),
    .SE   (test_enable_i),
    .GCLK (clk_o)
  );

endmodule
