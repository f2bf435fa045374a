// Two-flop synchronizer for a single-bit level.
module sync_2ff (
  input  logic clk_i,
  input  logic rst_n_i,
  input  logic d_i,
  output logic q_o
);

  logic stage1;
  logic stage2;

  // SYNCHRONIZER
  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d_i;
      stage2 <= stage1;
    end
  end

  assign q_o = stage2;

endmodule
