// Return queue of raw bank rows, the first stage of the tile.
module tile_queue #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,          // synchronous, from the tile synchronizer
  input  logic         scan_en,
  input  logic         cfg_enable,

  input  logic         bank_valid,
  output logic         bank_ready,
  input  logic [255:0] bank_data,
  input  logic [159:0] bank_sel,
  input  logic [31:0]  bank_mask,
  input  logic [3:0]   bank_tag,
  input  logic [1:0]   bank_size,
  input  logic         bank_signed,

  input  logic         pop,            // head moves to the rotator at this edge
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [159:0] head_sel,
  output logic [31:0]  head_mask,
  output logic [3:0]   head_tag,
  output logic [1:0]   head_size,
  output logic         head_signed,

  output logic         evt_row,
  output logic         evt_stall
);

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_valid_next;
  logic [QUEUE_DEPTH-1:0] write_select;  // one-hot
  logic [QUEUE_DEPTH-1:0] read_select;   // one-hot
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic                   ready_q;
  logic                   push;

  logic [255:0] entry_data   [QUEUE_DEPTH];
  logic [159:0] entry_sel    [QUEUE_DEPTH];
  logic [31:0]  entry_mask   [QUEUE_DEPTH];
  logic [3:0]   entry_tag    [QUEUE_DEPTH];
  logic [1:0]   entry_size   [QUEUE_DEPTH];
  logic         entry_signed [QUEUE_DEPTH];

  // HANDSHAKE
  // The ready flop is ANDed with the synchronized reset so that no row is
  // accepted at the edge that clears the queue.
  assign bank_ready = ready_q & rst_n;
  assign push = bank_valid & bank_ready;

  // ENTRY STORAGE
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic [255:0] data_q;
    logic [159:0] sel_q;
    logic [31:0]  mask_q;
    logic [3:0]   tag_q;
    logic [1:0]   size_q;
    logic         signed_q;

    clk_gate u_gate (
      .clk_i         (clk),
      .enable_i      (push & write_select[e]),
      .test_enable_i (scan_en),
      .clk_o         (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q   <= bank_data;
      sel_q    <= bank_sel;
      mask_q   <= bank_mask;
      tag_q    <= bank_tag;
      size_q   <= bank_size;
      signed_q <= bank_signed;
    end

    assign entry_data[e] = data_q;
    assign entry_sel[e] = sel_q;
    assign entry_mask[e] = mask_q;
    assign entry_tag[e] = tag_q;
    assign entry_size[e] = size_q;
    assign entry_signed[e] = signed_q;
  end

  // HEAD SELECT
  always_comb begin
    head_data   = '0;
    head_sel    = '0;
    head_mask   = '0;
    head_tag    = '0;
    head_size   = '0;
    head_signed = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_data   |= entry_data[e] & {256{read_select[e]}};
      head_sel    |= entry_sel[e] & {160{read_select[e]}};
      head_mask   |= entry_mask[e] & {32{read_select[e]}};
      head_tag    |= entry_tag[e] & {4{read_select[e]}};
      head_size   |= entry_size[e] & {2{read_select[e]}};
      head_signed |= entry_signed[e] & read_select[e];
    end
  end

  assign head_valid = |(entry_valid & read_select);

  // OCCUPANCY
  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next = entry_valid_next & ~read_select;
    end
    if (push) begin
      entry_valid_next = entry_valid_next | write_select;
    end
  end

  // Ready is registered, so it only promises a free entry that exists
  // whether or not the head leaves at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      write_select <= QUEUE_DEPTH'(1);
      read_select  <= QUEUE_DEPTH'(1);
      ready_q      <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      ready_q <= cfg_enable & ~&entry_valid_next;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_row   <= 1'b0;
      evt_stall <= 1'b0;
    end else begin
      evt_row   <= push;
      evt_stall <= bank_valid & ~bank_ready;
    end
  end

endmodule
