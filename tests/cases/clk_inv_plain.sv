// Deliberate bug: plain clock inverter that ignores its enable, for the clk_sel testbench to fail on.
module clk_inv (
  input  logic clk_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_o
);

  INVx2_ASAP7_75t_R u_clock_inv (
    .A (clk_i),
    .Y (clk_o)
  );

endmodule
