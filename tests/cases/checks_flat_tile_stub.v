// Deliberate test bug: the tile as its ports alone, which flat timing must refuse to link in place of its logic.
module lrn_tile (bank_ready,
    bank_signed,
    bank_valid,
    cfg_enable,
    clk,
    evt_err,
    evt_row,
    evt_stall,
    rst_n,
    scan_en,
    test_mode,
    test_rst_n,
    vec_next_valid,
    vec_ready,
    vec_valid,
    bank_data,
    bank_mask,
    bank_sel,
    bank_size,
    bank_tag,
    scan_in,
    scan_out,
    vec_data,
    vec_mask,
    vec_next_tag,
    vec_tag);
 output bank_ready;
 input bank_signed;
 input bank_valid;
 input cfg_enable;
 input clk;
 output evt_err;
 output evt_row;
 output evt_stall;
 input rst_n;
 input scan_en;
 input test_mode;
 input test_rst_n;
 output vec_next_valid;
 input vec_ready;
 output vec_valid;
 input [255:0] bank_data;
 input [31:0] bank_mask;
 input [159:0] bank_sel;
 input [1:0] bank_size;
 input [3:0] bank_tag;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [1023:0] vec_data;
 output [31:0] vec_mask;
 output [3:0] vec_next_tag;
 output [3:0] vec_tag;
endmodule
