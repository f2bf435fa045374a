// Rotator that places the words of the queue head into the lane vector.
module tile_rotate (
  input  logic          clk,
  input  logic          rst_n,          // synchronous, from the tile synchronizer
  input  logic          scan_en,

  input  logic          head_valid,
  input  logic [255:0]  head_data,
  input  logic [159:0]  head_sel,
  input  logic [31:0]   head_mask,
  input  logic [3:0]    head_tag,
  input  logic [1:0]    head_size,
  input  logic          head_signed,
  output logic          pop,

  input  logic          take,           // the alignment stage loads at this edge
  output logic          row_valid,
  output logic [1023:0] row_words,
  output logic [63:0]   row_offset,
  output logic [31:0]   row_mask,
  output logic [3:0]    row_tag,
  output logic [1:0]    row_size,
  output logic          row_signed
);

  logic          stage_clk;
  logic          load;
  logic          gate_enable;
  logic [1023:0] words;
  logic [63:0]   offset;
  logic          valid_n;
  logic [3:0]    tag_n;

  // CONTROL
  assign load = ~row_valid | take;
  assign pop = head_valid & load;

  // The gate is held open in reset so that the valid bit clears during a stall.
  assign gate_enable = ~rst_n | (load & (row_valid | head_valid));

  clk_gate u_gate (
    .clk_i         (clk),
    .enable_i      (gate_enable),
    .test_enable_i (scan_en),
    .clk_o         (stage_clk)
  );

  // WORD SELECT
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      words[32*lane +: 32] = head_data[32*head_sel[5*lane+2 +: 3] +: 32];
      offset[2*lane +: 2]  = head_sel[5*lane +: 2];
    end
  end

  // STAGE REGISTER
  // Valid and tag are held as complements because they leave the tile, and
  // the kit's flops have only an inverted output.
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      valid_n <= 1'b1;
    end else begin
      valid_n <= ~head_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    row_words  <= words;
    row_offset <= offset;
    row_mask   <= head_mask;
    tag_n      <= ~head_tag;
    row_size   <= head_size;
    row_signed <= head_signed;
  end

  assign row_valid = ~valid_n;
  assign row_tag = ~tag_n;

endmodule
