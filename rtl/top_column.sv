// Winner select, grant registers and R4 merge for one column of two tiles.
module top_column #(
  parameter int COLUMN = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,          // checks only

  input  logic [15:0]     allocated,
  input  logic [3:0]      head,

  input  logic [7:0]      vec_valid,
  input  logic [7:0][3:0] vec_tag,
  input  logic [7:0]      vec_next_valid,
  input  logic [7:0][3:0] vec_next_tag,

  output logic            south_ready,
  input  logic [1023:0]   south_data,
  input  logic [31:0]     south_mask,
  output logic            north_ready,
  input  logic [1023:0]   north_data,
  input  logic [31:0]     north_mask,

  input  logic [1023:0]   spine_in,           // OR of the columns to the west
  output logic [1023:0]   spine_out,

  output logic            merge_valid,
  output logic [31:0]     merge_mask,
  output logic [3:0]      merge_tag,
  output logic            merge_clash,
  output logic            tag_free
);

  localparam int SOUTH = COLUMN;
  localparam int NORTH = COLUMN + 4;

  logic [7:0]       ready;              // replicated grant state of all tiles
  logic             merge_south;
  logic             merge_north;

  logic [7:0]       take_next;
  logic [7:0]       next_valid;
  logic [7:0][3:0]  next_tag;
  logic [7:0]       next_allocated;
  logic [7:0]       next_upper;         // tag at or above the head
  logic [7:0]       candidate;
  logic [7:0][7:0]  older;              // row j older than row i, as [i][j]
  logic [7:0]       blocked;
  logic [7:0]       merge_next;
  logic [7:0]       drop_next;

  logic [31:0]      south_lane;
  logic [31:0]      north_lane;
  logic [1023:0]    pair_data;
  logic [1023:0]    merge_data;

  // NEXT R3 CONTENT
  // Each tile's R3 loads from R2 when it is empty or granted now, so the row
  // that R3 holds next cycle is known here a cycle early.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      take_next[i] = ~vec_valid[i] | ready[i];
      next_valid[i] = take_next[i] ? vec_next_valid[i] : 1'b1;
      next_tag[i] = take_next[i] ? vec_next_tag[i] : vec_tag[i];
      next_allocated[i] = allocated[next_tag[i]];
      next_upper[i] = next_tag[i] >= head;
    end
  end

  // OLDEST ALLOCATED TAG
  // Allocated tags form one run from the head, so a row is older than
  // another if it alone is at or above the head, or if both are on the same
  // side and its tag is lower. Rows compare in pairs to keep the select
  // shallow.
  assign candidate = next_valid & next_allocated;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        older[i][j] = (next_upper[j] & ~next_upper[i]) | ((next_upper[j] == next_upper[i]) & (next_tag[j] < next_tag[i]));
      end
      blocked[i] = |(candidate & older[i]);
    end
  end

  // GRANTS
  // Every row of the oldest tag is granted. A row with an unallocated tag is
  // granted too, to drop it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merge_next[i] = candidate[i] & ~blocked[i];
      drop_next[i] = next_valid[i] & ~next_allocated[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      merge_south <= 1'b0;
      merge_north <= 1'b0;
    end else begin
      ready <= merge_next | drop_next;
      merge_south <= merge_next[SOUTH];
      merge_north <= merge_next[NORTH];
    end
  end

  assign south_ready = ready[SOUTH];
  assign north_ready = ready[NORTH];
  assign tag_free = (ready[SOUTH] & ~merge_south) | (ready[NORTH] & ~merge_north);

  // R4 MERGE
  always_comb begin
    south_lane = south_mask & {32{merge_south}};
    north_lane = north_mask & {32{merge_north}};
    for (int lane = 0; lane < 32; lane++) begin
      pair_data[32*lane +: 32] = (south_data[32*lane +: 32] & {32{south_lane[lane]}})
                               | (north_data[32*lane +: 32] & {32{north_lane[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= pair_data;
    merge_mask <= south_lane | north_lane;
    merge_tag <= (vec_tag[SOUTH] & {4{merge_south}}) | (vec_tag[NORTH] & {4{merge_north}});
  end

  // SPINE OR
  // The merged vector joins the spine here, so each cut between columns
  // carries one vector. The column is kept as a unit in synthesis so that the
  // OR is not rebalanced into a tree that crosses the spine twice.
  assign spine_out = spine_in | merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_clash <= 1'b0;
    end else begin
      merge_valid <= merge_south | merge_north;
      merge_clash <= |(south_lane & north_lane);
    end
  end

  // CHECKS
  // The grant predicts the tile's R3 one cycle ahead. It holds only while the
  // tile loads R3 exactly when R3 is empty or vec_ready is high, and while
  // the tile and the top leave reset together. A wrong prediction would take
  // an empty R3 and merge a stale row, or mix two loads in one lane write.
  // In test mode odd tiles and the top clock on opposite edges, so the
  // checks hold in functional mode only.
  south_grant_has_row: assert property (@(posedge clk) disable iff (!rst_n || test_mode) south_ready |-> vec_valid[SOUTH]);
  north_grant_has_row: assert property (@(posedge clk) disable iff (!rst_n || test_mode) north_ready |-> vec_valid[NORTH]);
  pair_same_tag: assert property (@(posedge clk) disable iff (!rst_n || test_mode) merge_south & merge_north |-> vec_tag[SOUTH] == vec_tag[NORTH]);

endmodule
