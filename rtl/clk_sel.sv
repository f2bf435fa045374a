// Glitch-free selector between a functional and a scan clock.
module clk_sel (
  input  logic func_clk_i,
  input  logic func_en_i,
  input  logic scan_clk_i,
  input  logic scan_en_i,
  output logic clk_o
);

  logic func_gated;
  logic scan_gated;

  // BRANCH GATES
  // Test enables are tied low, so a disabled branch stays off in shift.
  clk_gate u_func_gate (
    .clk_i         (func_clk_i),
    .enable_i      (func_en_i),
    .test_enable_i (1'b0),
    .clk_o         (func_gated)
  );

  clk_gate u_scan_gate (
    .clk_i         (scan_clk_i),
    .enable_i      (scan_en_i),
    .test_enable_i (1'b0),
    .clk_o         (scan_gated)
  );

  // MERGE
  OR2x2_ASAP7_75t_R u_merge (
    .A (func_gated),
    .B (scan_gated),
    .Y (clk_o)
  );

endmodule
