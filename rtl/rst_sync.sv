// Reset synchronizer with a test-mode bypass.
module rst_sync (
  input  logic clk_i,
  input  logic rst_n_i,
  input  logic test_mode_i,
  input  logic test_rst_n_i,
  output logic rst_n_o
);

  logic stage1;
  logic stage2;

  // SYNCHRONIZER
  // These two flops stay off the scan chains.
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  assign rst_n_o = test_mode_i ? test_rst_n_i : stage2;

endmodule
