package lrn_model;

  localparam int TILES           = 8;
  localparam int LANES           = 32;
  localparam int ENTRIES         = 16;
  localparam int QUEUE_DEPTH_MAX = 4;  // QUEUE_DEPTH is 2 to 4, the bench infers it

  // ERR bit positions
  localparam int ERR_ALIGN      = 0;
  localparam int ERR_TAG_FREE   = 1;
  localparam int ERR_LANE_CLASH = 2;
  localparam int ERR_LANE_EXTRA = 3;
  localparam int ERR_DEST_BUSY  = 4;

  typedef struct {
    bit [255:0] data;
    bit [159:0] sel;
    bit [31:0]  mask;
    bit [3:0]   tag;
    bit [1:0]   size;
    bit         sign;
  } row_t;

  typedef struct {
    bit          valid;
    bit [31:0]   mask;
    bit [1023:0] data;
    bit [3:0]    tag;
    bit [7:0]    dest;
    int          serial;  // allocation number of the load the row was granted for
  } vector_t;

  // LANE ALIGNMENT
  function automatic bit [31:0] align_lane(bit [31:0] word, bit [1:0] offset, bit [1:0] size, bit sign);
    bit [63:0] doubled;
    bit [31:0] rotated;
    doubled = {word, word};
    rotated = doubled[8 * offset +: 32];
    case (size)
      2'd0: return sign ? {{24{rotated[7]}}, rotated[7:0]} : {24'd0, rotated[7:0]};
      2'd1: return sign ? {{16{rotated[15]}}, rotated[15:0]} : {16'd0, rotated[15:0]};
      default: return rotated;
    endcase
  endfunction

  function automatic vector_t align_row(row_t row);
    vector_t vector;
    vector.valid = 1'b1;
    vector.mask  = row.mask;
    vector.tag   = row.tag;
    vector.dest   = '0;
    vector.serial = 0;
    vector.data   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [2:0] word_index;
      bit [1:0] offset;
      word_index = row.sel[5 * lane + 2 +: 3];
      offset     = row.sel[5 * lane +: 2];
      if (row.mask[lane])
        vector.data[32 * lane +: 32] = align_lane(row.data[32 * word_index +: 32], offset, row.size, row.sign);
    end
    return vector;
  endfunction

  function automatic bit misaligned(row_t row);
    if (row.size == 2'd3)
      return 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [1:0] offset;
      offset = row.sel[5 * lane +: 2];
      if (row.mask[lane] && row.size == 2'd1 && offset[0])
        return 1'b1;
      if (row.mask[lane] && row.size == 2'd2 && offset != 2'd0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // CYCLE MODEL
  // One call of step() is one rising core clock edge. All next values are
  // formed from the state before the edge, then committed together.
  class network_model;

    // tiles
    row_t    queue[TILES][$];
    bit      r2_valid[TILES];
    row_t    r2[TILES];
    bit      r3_valid[TILES];
    vector_t r3[TILES];

    // select, merge and lane output
    bit       grant_merge[TILES];
    bit       grant_drop[TILES];
    bit [3:0] grant_tag;
    int       grant_serial;
    vector_t  r4;
    vector_t  r5;

    // scoreboard
    bit       allocated[ENTRIES];
    bit [31:0] expected[ENTRIES];
    bit [31:0] done[ENTRIES];
    bit [7:0] dest[ENTRIES];
    int       serial[ENTRIES];
    int       allocations;
    bit [3:0] head;
    bit [3:0] tail;
    int       count;
    bit       ret_valid;
    bit [3:0] ret_tag;
    bit [7:0] ret_dest;

    // sticky errors, and bits that a case the rules leave open may also set
    bit [4:0] err_set;
    bit [4:0] err_unsure;

    function new();
      reset();
    endfunction

    function void reset();
      for (int tile = 0; tile < TILES; tile++) begin
        queue[tile].delete();
        r2_valid[tile]    = 1'b0;
        r3_valid[tile]    = 1'b0;
        grant_merge[tile] = 1'b0;
        grant_drop[tile]  = 1'b0;
      end
      grant_tag    = '0;
      grant_serial = 0;
      r4.valid     = 1'b0;
      r5.valid  = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        allocated[entry] = 1'b0;
        expected[entry]  = '0;
        done[entry]      = '0;
        dest[entry]      = '0;
        serial[entry]    = 0;
      end
      allocations = 0;
      head       = '0;
      tail       = '0;
      count      = 0;
      ret_valid  = 1'b0;
      ret_tag    = '0;
      ret_dest   = '0;
      err_set    = '0;
      err_unsure = '0;
    endfunction

    function bit ld_ready();
      return count < ENTRIES;
    endfunction

    function bit [3:0] ld_tag();
      return tail;
    endfunction

    function bit complete(int entry);
      return (expected[entry] & ~done[entry]) == '0;
    endfunction

    function void clear_errors(bit [4:0] bits);
      err_set    &= ~bits;
      err_unsure &= ~bits;
    endfunction

    // Returns an empty string, or the reason why the edge broke a rule of the ports.
    function string step(bit bank_fire[TILES], row_t bank_row[TILES],
                         bit load_fire, bit [31:0] load_mask, bit [7:0] load_dest);
      string    problem;
      bit       next_ret_valid;
      bit [3:0] next_ret_tag;
      bit [7:0] next_ret_dest;
      vector_t  next_r5;
      vector_t  next_r4;
      bit [31:0] clash;
      bit       r3_enable[TILES];
      bit       candidate_valid[TILES];
      bit [3:0] candidate_tag[TILES];
      int       best_age;
      bit [3:0] winner;
      bit       next_merge[TILES];
      bit       next_drop[TILES];

      problem = "";

      // retire
      next_ret_valid = allocated[head] && complete(head);
      next_ret_tag   = head;
      next_ret_dest  = dest[head];

      // R5 and the done masks
      // A row granted for a load whose tag was freed, or freed and allocated
      // again, leaves the completion of the tag's present load alone.
      next_r5 = r4;
      if (r4.valid) begin
        next_r5.dest = dest[r4.tag];
        if (!allocated[r4.tag]) begin
          if (r4.mask != '0)
            err_unsure[ERR_LANE_EXTRA] = 1'b1;
        end else if (serial[r4.tag] != r4.serial) begin
          if (r4.mask != '0)
            err_set[ERR_LANE_EXTRA] = 1'b1;
        end else begin
          if ((r4.mask & (~expected[r4.tag] | done[r4.tag])) != '0)
            err_set[ERR_LANE_EXTRA] = 1'b1;
          done[r4.tag] |= r4.mask;
        end
      end

      // R4 from the granted R3 rows
      next_r4.valid  = 1'b0;
      next_r4.mask   = '0;
      next_r4.data   = '0;
      next_r4.tag    = grant_tag;
      next_r4.serial = grant_serial;
      next_r4.dest   = '0;
      clash          = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (grant_merge[tile] && r3_valid[tile]) begin
          clash         |= next_r4.mask & r3[tile].mask;
          next_r4.valid  = 1'b1;
          next_r4.mask  |= r3[tile].mask;
          next_r4.data  |= r3[tile].data;
        end
      end
      if (clash != '0)
        err_set[ERR_LANE_CLASH] = 1'b1;

      // what each R3 holds next cycle
      for (int tile = 0; tile < TILES; tile++) begin
        r3_enable[tile]       = !r3_valid[tile] || grant_merge[tile] || grant_drop[tile];
        candidate_valid[tile] = r3_enable[tile] ? r2_valid[tile] : r3_valid[tile];
        candidate_tag[tile]   = r3_enable[tile] ? r2[tile].tag : r3[tile].tag;
      end

      // winner select, one cycle ahead
      best_age = ENTRIES;
      winner   = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (candidate_valid[tile] && allocated[candidate_tag[tile]]) begin
          int age;
          age = int'(4'(candidate_tag[tile] - head));
          if (age < best_age) begin
            best_age = age;
            winner   = candidate_tag[tile];
          end
        end
      end
      for (int tile = 0; tile < TILES; tile++) begin
        next_merge[tile] = candidate_valid[tile] && allocated[candidate_tag[tile]] && candidate_tag[tile] == winner;
        next_drop[tile]  = candidate_valid[tile] && !allocated[candidate_tag[tile]];
        if (next_drop[tile])
          err_set[ERR_TAG_FREE] = 1'b1;
      end

      // tile pipeline: queue, R2, R3
      // An empty R2 takes the queue head even while R3 holds, because it has
      // no row of its own to hold.
      for (int tile = 0; tile < TILES; tile++) begin
        if (r3_enable[tile]) begin
          r3_valid[tile] = r2_valid[tile];
          if (r2_valid[tile])
            r3[tile] = align_row(r2[tile]);
        end
        if (r3_enable[tile] || !r2_valid[tile]) begin
          r2_valid[tile] = queue[tile].size() > 0;
          if (queue[tile].size() > 0)
            r2[tile] = queue[tile].pop_front();
        end
        if (bank_fire[tile]) begin
          if (queue[tile].size() >= QUEUE_DEPTH_MAX)
            problem = $sformatf("bank%0d row accepted with its queue full", tile);
          queue[tile].push_back(bank_row[tile]);
          if (misaligned(bank_row[tile]))
            err_set[ERR_ALIGN] = 1'b1;
        end
        grant_merge[tile] = next_merge[tile];
        grant_drop[tile]  = next_drop[tile];
      end
      grant_tag    = winner;
      grant_serial = serial[winner];
      r4           = next_r4;
      r5        = next_r5;

      // scoreboard: retire, then allocate
      ret_valid = next_ret_valid;
      ret_tag   = next_ret_tag;
      ret_dest  = next_ret_dest;
      if (next_ret_valid) begin
        allocated[head] = 1'b0;
        head++;
        count--;
      end
      if (load_fire) begin
        if (count >= ENTRIES)
          problem = "load accepted with the scoreboard full";
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (allocated[entry] && dest[entry] == load_dest)
            err_set[ERR_DEST_BUSY] = 1'b1;
        end
        if (next_ret_valid && next_ret_dest == load_dest)
          err_unsure[ERR_DEST_BUSY] = 1'b1;
        allocated[tail] = 1'b1;
        expected[tail]  = load_mask;
        done[tail]      = '0;
        dest[tail]      = load_dest;
        allocations++;
        serial[tail]    = allocations;
        tail++;
        count++;
      end
      return problem;
    endfunction

  endclass

endpackage
