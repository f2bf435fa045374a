// Top level of the load-return network with its eight return tiles.
module lrn_top (
  input  logic          bank0_valid,
  output logic          bank0_ready,
  input  logic [255:0]  bank0_data,
  input  logic [159:0]  bank0_sel,
  input  logic [31:0]   bank0_mask,
  input  logic [3:0]    bank0_tag,
  input  logic [1:0]    bank0_size,
  input  logic          bank0_signed,

  input  logic          bank1_valid,
  output logic          bank1_ready,
  input  logic [255:0]  bank1_data,
  input  logic [159:0]  bank1_sel,
  input  logic [31:0]   bank1_mask,
  input  logic [3:0]    bank1_tag,
  input  logic [1:0]    bank1_size,
  input  logic          bank1_signed,

  input  logic          bank2_valid,
  output logic          bank2_ready,
  input  logic [255:0]  bank2_data,
  input  logic [159:0]  bank2_sel,
  input  logic [31:0]   bank2_mask,
  input  logic [3:0]    bank2_tag,
  input  logic [1:0]    bank2_size,
  input  logic          bank2_signed,

  input  logic          bank3_valid,
  output logic          bank3_ready,
  input  logic [255:0]  bank3_data,
  input  logic [159:0]  bank3_sel,
  input  logic [31:0]   bank3_mask,
  input  logic [3:0]    bank3_tag,
  input  logic [1:0]    bank3_size,
  input  logic          bank3_signed,

  input  logic          bank4_valid,
  output logic          bank4_ready,
  input  logic [255:0]  bank4_data,
  input  logic [159:0]  bank4_sel,
  input  logic [31:0]   bank4_mask,
  input  logic [3:0]    bank4_tag,
  input  logic [1:0]    bank4_size,
  input  logic          bank4_signed,

  input  logic          bank5_valid,
  output logic          bank5_ready,
  input  logic [255:0]  bank5_data,
  input  logic [159:0]  bank5_sel,
  input  logic [31:0]   bank5_mask,
  input  logic [3:0]    bank5_tag,
  input  logic [1:0]    bank5_size,
  input  logic          bank5_signed,

  input  logic          bank6_valid,
  output logic          bank6_ready,
  input  logic [255:0]  bank6_data,
  input  logic [159:0]  bank6_sel,
  input  logic [31:0]   bank6_mask,
  input  logic [3:0]    bank6_tag,
  input  logic [1:0]    bank6_size,
  input  logic          bank6_signed,

  input  logic          bank7_valid,
  output logic          bank7_ready,
  input  logic [255:0]  bank7_data,
  input  logic [159:0]  bank7_sel,
  input  logic [31:0]   bank7_mask,
  input  logic [3:0]    bank7_tag,
  input  logic [1:0]    bank7_size,
  input  logic          bank7_signed,

  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic [31:0]   ld_mask,
  input  logic [7:0]    ld_dest,
  output logic [3:0]    ld_tag,

  output logic          lane_valid,
  output logic [31:0]   lane_mask,
  output logic [1023:0] lane_data,
  output logic [3:0]    lane_tag,
  output logic [7:0]    lane_dest,

  output logic          ret_valid,
  output logic [3:0]    ret_tag,
  output logic [7:0]    ret_dest,

  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          test_rst_n,
  input  logic          scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out,

  input  logic          core_clk,
  input  logic          rst_n
);

  logic                shift_mode;
  logic                func_enable;
  logic                apb_func_enable;
  logic                scan_clk_n;
  logic [7:0]          tile_clk;
  logic                top_core_clk;
  logic                top_apb_clk;
  logic                core_reset_n;
  logic                apb_reset_n;
  logic                cfg_enable;

  logic [7:0]          vec_valid;
  logic [7:0]          vec_ready;
  logic [7:0][1023:0]  vec_data;
  logic [7:0][31:0]    vec_mask;
  logic [7:0][3:0]     vec_tag;
  logic [7:0]          vec_next_valid;
  logic [7:0][3:0]     vec_next_tag;
  logic [7:0]          evt_row;
  logic [7:0]          evt_stall;
  logic [7:0]          evt_err;

  logic [15:0]         allocated;
  logic [3:0]          head;
  logic [3:0]          column_valid;
  logic [3:0][31:0]    column_mask;
  logic [3:0][1023:0]  spine_data;         // spine OR east of each column
  logic [3:0][3:0]     column_tag;
  logic [3:0]          column_clash;
  logic [3:0]          column_tag_free;

  logic                merge_valid;
  logic [3:0]          merge_tag;
  logic [31:0]         merge_mask;
  logic [7:0]          merge_dest;
  logic [4:0]          inflight;
  logic                err_tag_free;
  logic                err_lane_clash;
  logic                err_lane_extra;
  logic                err_dest_busy;

  // TEST CONTROL
  assign shift_mode = test_mode & scan_en;
  assign func_enable = ~shift_mode;
  assign apb_func_enable = ~test_mode;

  // CLOCKS
  // Odd tiles shift on the rising edge of scan_clk, even tiles and the top's
  // own flops on the falling edge, so about half the flops switch at each.
  clk_inv u_scan_clk_inv (
    .clk_i    (scan_clk),
    .enable_i (test_mode),
    .clk_o    (scan_clk_n)
  );

  clk_sel u_tile_clk0 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[0])
  );

  clk_sel u_tile_clk1 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[1])
  );

  clk_sel u_tile_clk2 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[2])
  );

  clk_sel u_tile_clk3 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[3])
  );

  clk_sel u_tile_clk4 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[4])
  );

  clk_sel u_tile_clk5 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[5])
  );

  clk_sel u_tile_clk6 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[6])
  );

  clk_sel u_tile_clk7 (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk),
    .scan_en_i  (shift_mode),
    .clk_o      (tile_clk[7])
  );

  clk_sel u_core_clk (
    .func_clk_i (core_clk),
    .func_en_i  (func_enable),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (shift_mode),
    .clk_o      (top_core_clk)
  );

  // The APB flops get no clock in capture, so capture never depends on them.
  clk_sel u_apb_clk (
    .func_clk_i (apb_clk),
    .func_en_i  (apb_func_enable),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (shift_mode),
    .clk_o      (top_apb_clk)
  );

  // RESETS
  rst_sync u_core_rst (
    .clk_i        (top_core_clk),
    .rst_n_i      (rst_n),
    .test_mode_i  (test_mode),
    .test_rst_n_i (test_rst_n),
    .rst_n_o      (core_reset_n)
  );

  rst_sync u_apb_rst (
    .clk_i        (top_apb_clk),
    .rst_n_i      (apb_rst_n),
    .test_mode_i  (test_mode),
    .test_rst_n_i (test_rst_n),
    .rst_n_o      (apb_reset_n)
  );

  // TILES
  lrn_tile u_tile0 (
    .clk            (tile_clk[0]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank0_valid),
    .bank_ready     (bank0_ready),
    .bank_data      (bank0_data),
    .bank_sel       (bank0_sel),
    .bank_mask      (bank0_mask),
    .bank_tag       (bank0_tag),
    .bank_size      (bank0_size),
    .bank_signed    (bank0_signed),
    .vec_valid      (vec_valid[0]),
    .vec_ready      (vec_ready[0]),
    .vec_data       (vec_data[0]),
    .vec_mask       (vec_mask[0]),
    .vec_tag        (vec_tag[0]),
    .vec_next_valid (vec_next_valid[0]),
    .vec_next_tag   (vec_next_tag[0]),
    .evt_row        (evt_row[0]),
    .evt_stall      (evt_stall[0]),
    .evt_err        (evt_err[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  lrn_tile u_tile1 (
    .clk            (tile_clk[1]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank1_valid),
    .bank_ready     (bank1_ready),
    .bank_data      (bank1_data),
    .bank_sel       (bank1_sel),
    .bank_mask      (bank1_mask),
    .bank_tag       (bank1_tag),
    .bank_size      (bank1_size),
    .bank_signed    (bank1_signed),
    .vec_valid      (vec_valid[1]),
    .vec_ready      (vec_ready[1]),
    .vec_data       (vec_data[1]),
    .vec_mask       (vec_mask[1]),
    .vec_tag        (vec_tag[1]),
    .vec_next_valid (vec_next_valid[1]),
    .vec_next_tag   (vec_next_tag[1]),
    .evt_row        (evt_row[1]),
    .evt_stall      (evt_stall[1]),
    .evt_err        (evt_err[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  lrn_tile u_tile2 (
    .clk            (tile_clk[2]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank2_valid),
    .bank_ready     (bank2_ready),
    .bank_data      (bank2_data),
    .bank_sel       (bank2_sel),
    .bank_mask      (bank2_mask),
    .bank_tag       (bank2_tag),
    .bank_size      (bank2_size),
    .bank_signed    (bank2_signed),
    .vec_valid      (vec_valid[2]),
    .vec_ready      (vec_ready[2]),
    .vec_data       (vec_data[2]),
    .vec_mask       (vec_mask[2]),
    .vec_tag        (vec_tag[2]),
    .vec_next_valid (vec_next_valid[2]),
    .vec_next_tag   (vec_next_tag[2]),
    .evt_row        (evt_row[2]),
    .evt_stall      (evt_stall[2]),
    .evt_err        (evt_err[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  lrn_tile u_tile3 (
    .clk            (tile_clk[3]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank3_valid),
    .bank_ready     (bank3_ready),
    .bank_data      (bank3_data),
    .bank_sel       (bank3_sel),
    .bank_mask      (bank3_mask),
    .bank_tag       (bank3_tag),
    .bank_size      (bank3_size),
    .bank_signed    (bank3_signed),
    .vec_valid      (vec_valid[3]),
    .vec_ready      (vec_ready[3]),
    .vec_data       (vec_data[3]),
    .vec_mask       (vec_mask[3]),
    .vec_tag        (vec_tag[3]),
    .vec_next_valid (vec_next_valid[3]),
    .vec_next_tag   (vec_next_tag[3]),
    .evt_row        (evt_row[3]),
    .evt_stall      (evt_stall[3]),
    .evt_err        (evt_err[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  lrn_tile u_tile4 (
    .clk            (tile_clk[4]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank4_valid),
    .bank_ready     (bank4_ready),
    .bank_data      (bank4_data),
    .bank_sel       (bank4_sel),
    .bank_mask      (bank4_mask),
    .bank_tag       (bank4_tag),
    .bank_size      (bank4_size),
    .bank_signed    (bank4_signed),
    .vec_valid      (vec_valid[4]),
    .vec_ready      (vec_ready[4]),
    .vec_data       (vec_data[4]),
    .vec_mask       (vec_mask[4]),
    .vec_tag        (vec_tag[4]),
    .vec_next_valid (vec_next_valid[4]),
    .vec_next_tag   (vec_next_tag[4]),
    .evt_row        (evt_row[4]),
    .evt_stall      (evt_stall[4]),
    .evt_err        (evt_err[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  lrn_tile u_tile5 (
    .clk            (tile_clk[5]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank5_valid),
    .bank_ready     (bank5_ready),
    .bank_data      (bank5_data),
    .bank_sel       (bank5_sel),
    .bank_mask      (bank5_mask),
    .bank_tag       (bank5_tag),
    .bank_size      (bank5_size),
    .bank_signed    (bank5_signed),
    .vec_valid      (vec_valid[5]),
    .vec_ready      (vec_ready[5]),
    .vec_data       (vec_data[5]),
    .vec_mask       (vec_mask[5]),
    .vec_tag        (vec_tag[5]),
    .vec_next_valid (vec_next_valid[5]),
    .vec_next_tag   (vec_next_tag[5]),
    .evt_row        (evt_row[5]),
    .evt_stall      (evt_stall[5]),
    .evt_err        (evt_err[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  lrn_tile u_tile6 (
    .clk            (tile_clk[6]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank6_valid),
    .bank_ready     (bank6_ready),
    .bank_data      (bank6_data),
    .bank_sel       (bank6_sel),
    .bank_mask      (bank6_mask),
    .bank_tag       (bank6_tag),
    .bank_size      (bank6_size),
    .bank_signed    (bank6_signed),
    .vec_valid      (vec_valid[6]),
    .vec_ready      (vec_ready[6]),
    .vec_data       (vec_data[6]),
    .vec_mask       (vec_mask[6]),
    .vec_tag        (vec_tag[6]),
    .vec_next_valid (vec_next_valid[6]),
    .vec_next_tag   (vec_next_tag[6]),
    .evt_row        (evt_row[6]),
    .evt_stall      (evt_stall[6]),
    .evt_err        (evt_err[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  lrn_tile u_tile7 (
    .clk            (tile_clk[7]),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank7_valid),
    .bank_ready     (bank7_ready),
    .bank_data      (bank7_data),
    .bank_sel       (bank7_sel),
    .bank_mask      (bank7_mask),
    .bank_tag       (bank7_tag),
    .bank_size      (bank7_size),
    .bank_signed    (bank7_signed),
    .vec_valid      (vec_valid[7]),
    .vec_ready      (vec_ready[7]),
    .vec_data       (vec_data[7]),
    .vec_mask       (vec_mask[7]),
    .vec_tag        (vec_tag[7]),
    .vec_next_valid (vec_next_valid[7]),
    .vec_next_tag   (vec_next_tag[7]),
    .evt_row        (evt_row[7]),
    .evt_stall      (evt_stall[7]),
    .evt_err        (evt_err[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  assign scan_out[39:32] = '0;

  // COLUMNS
  // Every column repeats the select of all eight tiles from the same inputs,
  // so no grant has to cross the spine and come back within a cycle. The
  // copies are equal by construction, and synthesis must keep them apart.
  top_column #(
    .COLUMN (0)
  ) u_col0 (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .allocated      (allocated),
    .head           (head),
    .vec_valid      (vec_valid),
    .vec_tag        (vec_tag),
    .vec_next_valid (vec_next_valid),
    .vec_next_tag   (vec_next_tag),
    .south_ready    (vec_ready[0]),
    .south_data     (vec_data[0]),
    .south_mask     (vec_mask[0]),
    .north_ready    (vec_ready[4]),
    .north_data     (vec_data[4]),
    .north_mask     (vec_mask[4]),
    .spine_in       ('0),
    .spine_out      (spine_data[0]),
    .merge_valid    (column_valid[0]),
    .merge_mask     (column_mask[0]),
    .merge_tag      (column_tag[0]),
    .merge_clash    (column_clash[0]),
    .tag_free       (column_tag_free[0])
  );

  top_column #(
    .COLUMN (1)
  ) u_col1 (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .allocated      (allocated),
    .head           (head),
    .vec_valid      (vec_valid),
    .vec_tag        (vec_tag),
    .vec_next_valid (vec_next_valid),
    .vec_next_tag   (vec_next_tag),
    .south_ready    (vec_ready[1]),
    .south_data     (vec_data[1]),
    .south_mask     (vec_mask[1]),
    .north_ready    (vec_ready[5]),
    .north_data     (vec_data[5]),
    .north_mask     (vec_mask[5]),
    .spine_in       (spine_data[0]),
    .spine_out      (spine_data[1]),
    .merge_valid    (column_valid[1]),
    .merge_mask     (column_mask[1]),
    .merge_tag      (column_tag[1]),
    .merge_clash    (column_clash[1]),
    .tag_free       (column_tag_free[1])
  );

  top_column #(
    .COLUMN (2)
  ) u_col2 (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .allocated      (allocated),
    .head           (head),
    .vec_valid      (vec_valid),
    .vec_tag        (vec_tag),
    .vec_next_valid (vec_next_valid),
    .vec_next_tag   (vec_next_tag),
    .south_ready    (vec_ready[2]),
    .south_data     (vec_data[2]),
    .south_mask     (vec_mask[2]),
    .north_ready    (vec_ready[6]),
    .north_data     (vec_data[6]),
    .north_mask     (vec_mask[6]),
    .spine_in       (spine_data[1]),
    .spine_out      (spine_data[2]),
    .merge_valid    (column_valid[2]),
    .merge_mask     (column_mask[2]),
    .merge_tag      (column_tag[2]),
    .merge_clash    (column_clash[2]),
    .tag_free       (column_tag_free[2])
  );

  top_column #(
    .COLUMN (3)
  ) u_col3 (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .allocated      (allocated),
    .head           (head),
    .vec_valid      (vec_valid),
    .vec_tag        (vec_tag),
    .vec_next_valid (vec_next_valid),
    .vec_next_tag   (vec_next_tag),
    .south_ready    (vec_ready[3]),
    .south_data     (vec_data[3]),
    .south_mask     (vec_mask[3]),
    .north_ready    (vec_ready[7]),
    .north_data     (vec_data[7]),
    .north_mask     (vec_mask[7]),
    .spine_in       (spine_data[2]),
    .spine_out      (spine_data[3]),
    .merge_valid    (column_valid[3]),
    .merge_mask     (column_mask[3]),
    .merge_tag      (column_tag[3]),
    .merge_clash    (column_clash[3]),
    .tag_free       (column_tag_free[3])
  );

  assign err_tag_free = |column_tag_free;

  // LANE OUTPUT
  top_lane_out u_out (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .column_valid   (column_valid),
    .column_mask    (column_mask),
    .spine_data     (spine_data[3]),
    .column_tag     (column_tag),
    .column_clash   (column_clash),
    .merge_valid    (merge_valid),
    .merge_tag      (merge_tag),
    .merge_mask     (merge_mask),
    .merge_dest     (merge_dest),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_data      (lane_data),
    .lane_tag       (lane_tag),
    .lane_dest      (lane_dest),
    .err_lane_clash (err_lane_clash)
  );

  // SCOREBOARD
  top_scoreboard u_sb (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_mask        (ld_mask),
    .ld_dest        (ld_dest),
    .ld_tag         (ld_tag),
    .merge_valid    (merge_valid),
    .merge_tag      (merge_tag),
    .merge_mask     (merge_mask),
    .merge_dest     (merge_dest),
    .allocated      (allocated),
    .head           (head),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_dest       (ret_dest),
    .inflight       (inflight),
    .err_lane_extra (err_lane_extra),
    .err_dest_busy  (err_dest_busy)
  );

  // REGISTERS
  top_regs u_regs (
    .apb_clk_i      (top_apb_clk),
    .apb_rst_n_i    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_clk_i     (top_core_clk),
    .core_rst_n_i   (core_reset_n),
    .cfg_enable     (cfg_enable),
    .evt_row        (evt_row),
    .evt_stall      (evt_stall),
    .evt_err        (evt_err),
    .lane_fire      (lane_valid),
    .ret_fire       (ret_valid),
    .err_tag_free   (err_tag_free),
    .err_lane_clash (err_lane_clash),
    .err_lane_extra (err_lane_extra),
    .err_dest_busy  (err_dest_busy),
    .inflight       (inflight),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

endmodule
