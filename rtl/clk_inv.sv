// Gated clock inverter that rests low while its enable is low.
module clk_inv (
  input  logic clk_i,
  input  logic enable_i,
  output logic clk_o
);

  logic enable_n;

  // A plain inverter would rest high with the scan clock parked low, and a
  // selector branch gate fed from it would then hold a latch that powered up
  // at 1, so the enable is folded into the inverting cell.
  INVx1_ASAP7_75t_R u_enable_inv (
    .A (enable_i),
    .Y (enable_n)
  );

  NOR2x2_ASAP7_75t_R u_clock_nor (
    .A (clk_i),
    .B (enable_n),
    .Y (clk_o)
  );

endmodule
