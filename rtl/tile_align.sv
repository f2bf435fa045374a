// Byte alignment and extension of the lane vector, and the tile output register.
module tile_align (
  input  logic          clk,
  input  logic          rst_n,          // synchronous, from the tile synchronizer
  input  logic          scan_en,

  input  logic          row_valid,
  input  logic [1023:0] row_words,
  input  logic [63:0]   row_offset,
  input  logic [31:0]   row_mask,
  input  logic [3:0]    row_tag,
  input  logic [1:0]    row_size,
  input  logic          row_signed,
  output logic          take,           // the row register is taken at this edge

  input  logic          vec_ready,
  output logic          vec_valid,
  output logic [1023:0] vec_data,
  output logic [31:0]   vec_mask,
  output logic [3:0]    vec_tag,

  output logic          evt_err
);

  localparam logic [1:0] SIZE_BYTE = 2'd0;
  localparam logic [1:0] SIZE_HALF = 2'd1;
  localparam logic [1:0] SIZE_WORD = 2'd2;

  logic          stage_clk;
  logic          gate_enable;
  logic [1023:0] aligned;
  logic [31:0]   odd_offset;
  logic [31:0]   any_offset;
  logic          misaligned;
  logic          valid_n;
  logic [1023:0] data_n;
  logic [31:0]   mask_n;
  logic [3:0]    tag_n;

  // CONTROL
  assign take = ~vec_valid | vec_ready;

  // The gate is held open in reset so that the valid bit clears during a stall.
  // vec_ready arrives late, so it enters the enable last.
  assign gate_enable = ~rst_n | (~vec_valid & row_valid) | (vec_ready & (vec_valid | row_valid));

  clk_gate u_gate (
    .clk_i         (clk),
    .enable_i      (gate_enable),
    .test_enable_i (scan_en),
    .clk_o         (stage_clk)
  );

  // LANE ALIGNMENT
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic [31:0] word;
      logic [31:0] rotated;
      logic [31:0] extended;
      logic        byte_sign;
      logic        half_sign;

      word = row_words[32*lane +: 32];
      rotated = 32'({word, word} >> (8 * row_offset[2*lane +: 2]));
      byte_sign = row_signed & rotated[7];
      half_sign = row_signed & rotated[15];
      case (row_size)
        SIZE_BYTE: extended = {{24{byte_sign}}, rotated[7:0]};
        SIZE_HALF: extended = {{16{half_sign}}, rotated[15:0]};
        default:   extended = rotated;
      endcase
      aligned[32*lane +: 32] = extended & {32{row_mask[lane]}};

      odd_offset[lane] = row_mask[lane] & row_offset[2*lane];
      any_offset[lane] = row_mask[lane] & |row_offset[2*lane +: 2];
    end
  end

  // MISALIGNMENT
  always_comb begin
    case (row_size)
      SIZE_BYTE: misaligned = 1'b0;
      SIZE_HALF: misaligned = |odd_offset;
      SIZE_WORD: misaligned = |any_offset;
      default:   misaligned = 1'b1;
    endcase
  end

  // OUTPUT REGISTER
  // The register holds the complement because the kit's flops have only an
  // inverted output, so the north pins are driven by the flops themselves.
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      valid_n <= 1'b1;
    end else begin
      valid_n <= ~row_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    data_n <= ~aligned;
    mask_n <= ~row_mask;
    tag_n  <= ~row_tag;
  end

  assign vec_valid = ~valid_n;
  assign vec_data = ~data_n;
  assign vec_mask = ~mask_n;
  assign vec_tag = ~tag_n;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_err <= 1'b0;
    end else begin
      evt_err <= row_valid & take & misaligned;
    end
  end

endmodule
