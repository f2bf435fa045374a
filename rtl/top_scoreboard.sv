// In-order scoreboard of sixteen in-flight loads.
module top_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [31:0] ld_mask,
  input  logic [7:0]  ld_dest,
  output logic [3:0]  ld_tag,

  input  logic        merge_valid,
  input  logic [3:0]  merge_tag,
  input  logic [31:0] merge_mask,
  output logic [7:0]  merge_dest,

  output logic [15:0] allocated,
  output logic [3:0]  head,

  output logic        ret_valid,
  output logic [3:0]  ret_tag,
  output logic [7:0]  ret_dest,

  output logic [4:0]  inflight,
  output logic        err_lane_extra,
  output logic        err_dest_busy
);

  logic [3:0]        tail;
  logic              full;
  logic              fresh_valid;     // an entry was allocated at the last edge
  logic [3:0]        fresh_tag;

  logic [15:0][31:0] expected;
  logic [15:0][31:0] done;
  logic [15:0][7:0]  dest;
  logic [15:0]       entry_clk;

  logic              allocate;
  logic [15:0]       allocate_entry;
  logic [15:0]       complete;
  logic              retire;
  logic [15:0]       retire_entry;
  logic [3:0]        head_next;
  logic [4:0]        inflight_next;

  logic              entry_live;
  logic              merge_write;
  logic [31:0]       extra_lanes;
  logic              lane_extra_next;
  logic [15:0]       dest_match;

  // ALLOCATION
  // ld_ready drops with the reset synchronizer output, so no tag is handed
  // out at the edge that clears the scoreboard.
  assign ld_ready = ~full & rst_n;
  assign ld_tag = tail;
  assign allocate = ld_valid & ld_ready;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      allocate_entry[e] = allocate & (tail == 4'(e));
    end
  end

  // RETIRE
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      complete[e] = ~(|(expected[e] & ~done[e]));
    end
  end

  assign retire = allocated[head] & complete[head];
  assign retire_entry = {15'b0, retire} << head;
  assign head_next = head + {3'b000, retire};
  assign inflight_next = inflight + {4'b0000, allocate} - {4'b0000, retire};

  // MERGE CHECK
  // A row granted for a load that retired before its merge reached here can
  // meet a new load on the same tag, allocated at the last edge. Such a write
  // leaves the done mask alone and counts as an extra lane.
  assign entry_live = allocated[merge_tag] & ~(fresh_valid & (fresh_tag == merge_tag));
  assign merge_write = merge_valid & entry_live;
  assign extra_lanes = merge_mask & (~expected[merge_tag] | done[merge_tag]);
  assign lane_extra_next = merge_valid & ((|extra_lanes) | (~entry_live & (|merge_mask)));
  assign merge_dest = dest[merge_tag];

  // DESTINATION CHECK
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      dest_match[e] = allocated[e] & (dest[e] == ld_dest);
    end
  end

  // POINTERS AND FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      full <= 1'b0;
      inflight <= '0;
      allocated <= '0;
      fresh_valid <= 1'b0;
      ret_valid <= 1'b0;
      err_lane_extra <= 1'b0;
      err_dest_busy <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail + {3'b000, allocate};
      full <= inflight_next[4];
      inflight <= inflight_next;
      allocated <= (allocated | allocate_entry) & ~retire_entry;
      fresh_valid <= allocate;
      ret_valid <= retire;
      err_lane_extra <= lane_extra_next;
      err_dest_busy <= allocate & (|dest_match);
    end
  end

  always_ff @(posedge clk) begin
    fresh_tag <= tail;
    ret_tag <= head;
    ret_dest <= dest[head];
  end

  // DONE MASKS
  // A mask is cleared when its entry retires rather than when it is
  // allocated, to keep ld_valid, which arrives late, off these 512 flops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n || retire_entry[e]) begin
        done[e] <= '0;
      end else if (merge_write && merge_tag == 4'(e)) begin
        done[e] <= done[e] | merge_mask;
      end
    end
  end

  // ENTRY DATA
  // The expected mask and destination load only at allocation, through a
  // clock gate per entry.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    clk_gate u_gate (
      .clk_i         (clk),
      .enable_i      (allocate_entry[e]),
      .test_enable_i (scan_en),
      .clk_o         (entry_clk[e])
    );

    logic [31:0] mask_q;
    logic [7:0]  dest_q;

    always_ff @(posedge entry_clk[e]) begin
      mask_q <= ld_mask;
      dest_q <= ld_dest;
    end

    assign expected[e] = mask_q;
    assign dest[e] = dest_q;
  end

  // CHECKS
  free_entry: assert property (@(posedge clk) disable iff (!rst_n) allocate |-> ~allocated[tail] && done[tail] == '0);

endmodule
