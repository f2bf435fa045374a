// Return tile that queues, rotates and aligns the rows of one L1 bank.
module lrn_tile #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_enable,

  input  logic          bank_valid,
  output logic          bank_ready,
  input  logic [255:0]  bank_data,
  input  logic [159:0]  bank_sel,
  input  logic [31:0]   bank_mask,
  input  logic [3:0]    bank_tag,
  input  logic [1:0]    bank_size,
  input  logic          bank_signed,

  output logic          vec_valid,
  input  logic          vec_ready,
  output logic [1023:0] vec_data,
  output logic [31:0]   vec_mask,
  output logic [3:0]    vec_tag,
  output logic          vec_next_valid,
  output logic [3:0]    vec_next_tag,

  output logic          evt_row,
  output logic          evt_stall,
  output logic          evt_err,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          test_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  logic          core_rst_n;

  logic          pop;
  logic          head_valid;
  logic [255:0]  head_data;
  logic [159:0]  head_sel;
  logic [31:0]   head_mask;
  logic [3:0]    head_tag;
  logic [1:0]    head_size;
  logic          head_signed;

  logic          take;
  logic          row_valid;
  logic [1023:0] row_words;
  logic [63:0]   row_offset;
  logic [31:0]   row_mask;
  logic [3:0]    row_tag;
  logic [1:0]    row_size;
  logic          row_signed;

  // RESET
  rst_sync u_rst (
    .clk_i        (clk),
    .rst_n_i      (rst_n),
    .test_mode_i  (test_mode),
    .test_rst_n_i (test_rst_n),
    .rst_n_o      (core_rst_n)
  );

  // R1 QUEUE
  tile_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_enable  (cfg_enable),
    .bank_valid  (bank_valid),
    .bank_ready  (bank_ready),
    .bank_data   (bank_data),
    .bank_sel    (bank_sel),
    .bank_mask   (bank_mask),
    .bank_tag    (bank_tag),
    .bank_size   (bank_size),
    .bank_signed (bank_signed),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_sel    (head_sel),
    .head_mask   (head_mask),
    .head_tag    (head_tag),
    .head_size   (head_size),
    .head_signed (head_signed),
    .evt_row     (evt_row),
    .evt_stall   (evt_stall)
  );

  // R2 ROTATOR
  tile_rotate u_rotate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_sel    (head_sel),
    .head_mask   (head_mask),
    .head_tag    (head_tag),
    .head_size   (head_size),
    .head_signed (head_signed),
    .pop         (pop),
    .take        (take),
    .row_valid   (row_valid),
    .row_words   (row_words),
    .row_offset  (row_offset),
    .row_mask    (row_mask),
    .row_tag     (row_tag),
    .row_size    (row_size),
    .row_signed  (row_signed)
  );

  assign vec_next_valid = row_valid;
  assign vec_next_tag = row_tag;

  // R3 ALIGNMENT
  tile_align u_align (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_words  (row_words),
    .row_offset (row_offset),
    .row_mask   (row_mask),
    .row_tag    (row_tag),
    .row_size   (row_size),
    .row_signed (row_signed),
    .take       (take),
    .vec_ready  (vec_ready),
    .vec_valid  (vec_valid),
    .vec_data   (vec_data),
    .vec_mask   (vec_mask),
    .vec_tag    (vec_tag),
    .evt_err    (evt_err)
  );

  // SCAN
  assign scan_out = '0;

endmodule
