// Deliberate test bug: R5 lane output register whose err_lane_clash keeps its value through the core reset, for the
// top's reset error bench to fail on.
module top_lane_out (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,        // checks only

  input  logic [3:0]           column_valid,
  input  logic [3:0][31:0]     column_mask,
  input  logic [1023:0]        spine_data,
  input  logic [3:0][3:0]      column_tag,
  input  logic [3:0]           column_clash,

  output logic                 merge_valid,
  output logic [3:0]           merge_tag,
  output logic [31:0]          merge_mask,
  input  logic [7:0]           merge_dest,

  output logic                 lane_valid,
  output logic [31:0]          lane_mask,
  output logic [1023:0]        lane_data,
  output logic [3:0]           lane_tag,
  output logic [7:0]           lane_dest,

  output logic                 err_lane_clash
);

  logic [3:0]    overlap;
  logic [31:0]   lane_mask_n;
  logic [1023:0] lane_data_n;

  // COLUMN MERGE
  // The data vector is ORed in the columns on its way east. A column that
  // merged nothing holds zeros.
  always_comb begin
    merge_valid = 1'b0;
    merge_tag = '0;
    merge_mask = '0;
    for (int c = 0; c < 4; c++) begin
      overlap[c] = column_clash[c] | (|(merge_mask & column_mask[c]));
      merge_valid = merge_valid | column_valid[c];
      merge_tag = merge_tag | column_tag[c];
      merge_mask = merge_mask | column_mask[c];
    end
  end

  // R5
  // Lane data and mask are held inverted. The kit's flip-flops have only an
  // inverted output, so R5 drives the pins without an inverter.
  always_ff @(posedge clk) begin
    lane_mask_n <= ~merge_mask;
    lane_data_n <= ~spine_data;
    lane_tag <= merge_tag;
    lane_dest <= merge_dest;
  end

  assign lane_mask = ~lane_mask_n;
  assign lane_data = ~lane_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      ;
    end else begin
      lane_valid <= merge_valid;
      err_lane_clash <= |overlap;
    end
  end

  // CHECKS
  // Every column that merged must carry the tag of the spine's OR, or rows of
  // two loads were granted in one cycle. Tiles and the top shift on opposite
  // edges, so this holds in functional mode only.
  for (genvar c = 0; c < 4; c++) begin : g_check
    column_same_tag: assert property (@(posedge clk) disable iff (!rst_n || test_mode) column_valid[c] |-> column_tag[c] == merge_tag);
  end

endmodule
