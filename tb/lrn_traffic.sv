package lrn_traffic;
  import lrn_model::*;

  // ROW STYLES
  localparam int STYLE_NONE    = 0;  // rows come from the test itself
  localparam int STYLE_STREAM  = 1;  // one row of four lanes from each bank, all at once
  localparam int STYLE_SPLIT   = 2;  // several rows over random banks
  localparam int STYLE_SUBWORD = 3;  // as split, with sizes, signs and offsets

  localparam int MASKS_FULL  = 0;
  localparam int MASKS_MIXED = 1;

  typedef struct {
    row_t   row;
    longint not_before;
  } bank_item_t;

  typedef struct {
    bit [31:0] mask;
    int        style;
  } load_plan_t;

  typedef struct {
    bit [3:0]  tag;
    bit [7:0]  dest;
    bit [31:0] mask;
    bit [31:0] value [LANES];
    bit [31:0] written;
    bit        checked;
    longint    alloc_cycle;
  } load_record_t;

  // Rows and loads that the banks and the issuer will send, the loads in
  // flight with the values they must leave in the register file, and that file.
  class traffic_source;
    bit [63:0]    random_state;
    longint       now;
    bank_item_t   bank_fifo [TILES][$];
    load_plan_t   plan_fifo [$];
    load_record_t loads [$];
    row_t         preset_rows [$];
    int           allocations;
    bit [3:0]     last_tag;
    bit [31:0]    register_file [256][LANES];

    // knobs
    bit           bank_hold [TILES];
    bit           banks_hold;
    int           bank_gap_pct;
    int           issue_gap_pct;
    int           auto_loads;
    int           auto_style;
    int           auto_masks;
    int           max_rows;
    int           delay_pct;
    int           delay_max;
    int           bank_span;
    int           misalign_pct;
    bit           shuffle;

    function new(int seed);
      random_state  = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      now           = 0;
      allocations   = 0;
      last_tag      = '0;
      banks_hold    = 1'b0;
      bank_gap_pct  = 0;
      issue_gap_pct = 0;
      auto_loads    = 0;
      auto_style    = STYLE_SPLIT;
      auto_masks    = MASKS_FULL;
      max_rows      = 4;
      delay_pct     = 0;
      delay_max     = 1;
      bank_span     = TILES;
      misalign_pct  = 0;
      shuffle       = 1'b0;
      for (int bank = 0; bank < TILES; bank++)
        bank_hold[bank] = 1'b0;
      for (int dest = 0; dest < 256; dest++)
        for (int lane = 0; lane < LANES; lane++)
          register_file[dest][lane] = '0;
    endfunction

    // RANDOM NUMBERS
    // A private generator keeps every run the same on every simulator.
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function bit [255:0] random_data();
      bit [255:0] data;
      for (int word = 0; word < 8; word++)
        data[32 * word +: 32] = random32();
      return data;
    endfunction

    // ROWS
    function row_t blank_row(bit [3:0] tag, bit [1:0] size, bit sign);
      row_t       row;
      bit [255:0] noise;
      noise    = random_data();
      row.data = random_data();
      row.sel  = noise[159:0];
      row.mask = '0;
      row.tag  = tag;
      row.size = size;
      row.sign = sign;
      return row;
    endfunction

    function row_t junk_row();
      row_t row;
      row      = blank_row(4'(random32()), 2'(random32()), 1'(random32()));
      row.mask = random32();
      return row;
    endfunction

    function void place_lane(inout row_t row, input int lane, input int word, input int offset);
      row.sel[5 * lane +: 5] = {3'(word), 2'(offset)};
      row.mask[lane]         = 1'b1;
    endfunction

    // Expected lane value worked out byte by byte, apart from the model's rotation.
    function bit [31:0] lane_value(row_t row, int lane);
      bit [7:0] bytes [4];
      int       word;
      int       offset;
      word   = int'(row.sel[5 * lane + 2 +: 3]);
      offset = int'(row.sel[5 * lane +: 2]);
      for (int k = 0; k < 4; k++)
        bytes[k] = row.data[8 * (4 * word + ((offset + k) % 4)) +: 8];
      case (row.size)
        2'd0: return {{24{row.sign & bytes[0][7]}}, bytes[0]};
        2'd1: return {{16{row.sign & bytes[1][7]}}, bytes[1], bytes[0]};
        default: return {bytes[3], bytes[2], bytes[1], bytes[0]};
      endcase
    endfunction

    function row_t word_row(bit [3:0] tag, bit [31:0] lanes);
      row_t row;
      row = blank_row(tag, 2'd2, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          place_lane(row, lane, random_below(8), 0);
      return row;
    endfunction

    function bit [31:0] lane_range(int first, int last);
      bit [31:0] lanes;
      lanes = '0;
      for (int lane = first; lane <= last; lane++)
        lanes[lane] = 1'b1;
      return lanes;
    endfunction

    // LOADS
    function int find_load(bit [3:0] tag);
      for (int index = 0; index < loads.size(); index++)
        if (loads[index].tag == tag)
          return index;
      return -1;
    endfunction

    // Notes the values that a row writes into its load, if that load is in flight.
    function void record_row(row_t row);
      int index;
      index = find_load(row.tag);
      if (index < 0)
        return;
      for (int lane = 0; lane < LANES; lane++) begin
        if (row.mask[lane]) begin
          if (loads[index].written[lane] || !loads[index].mask[lane])
            loads[index].checked = 1'b0;
          loads[index].written[lane] = 1'b1;
          loads[index].value[lane]   = lane_value(row, lane);
        end
      end
    endfunction

    function void uncheck(bit [3:0] tag);
      int index;
      index = find_load(tag);
      if (index >= 0)
        loads[index].checked = 1'b0;
    endfunction

    function void queue_row(int bank, row_t row, longint not_before, bit anywhere);
      bank_item_t item;
      item.row        = row;
      item.not_before = not_before;
      record_row(row);
      if (anywhere && bank_fifo[bank].size() > 0)
        bank_fifo[bank].insert(random_below(bank_fifo[bank].size() + 1), item);
      else
        bank_fifo[bank].push_back(item);
    endfunction

    function void send_row(int bank, row_t row, int delay);
      queue_row(bank, row, now + longint'(delay), 1'b0);
    endfunction

    // A row that breaks the bank rules is kept out of the load records, so
    // that the load it lands in is still checked against its own rows.
    function void send_stray(int bank, row_t row, int delay);
      bank_item_t item;
      item.row        = row;
      item.not_before = now + longint'(delay);
      bank_fifo[bank].push_back(item);
    endfunction

    function int aligned_offset(bit [1:0] size);
      case (size)
        2'd0: return random_below(4);
        2'd1: return 2 * random_below(2);
        default: return 0;
      endcase
    endfunction

    function void stream_rows(bit [3:0] tag, bit [31:0] mask);
      int order [LANES];
      for (int lane = 0; lane < LANES; lane++)
        order[lane] = lane;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        int other;
        int keep;
        other        = random_below(lane + 1);
        keep         = order[lane];
        order[lane]  = order[other];
        order[other] = keep;
      end
      for (int bank = 0; bank < TILES; bank++) begin
        row_t row;
        row = blank_row(tag, 2'd2, 1'b0);
        for (int k = 0; k < 4; k++)
          if (mask[order[4 * bank + k]])
            place_lane(row, order[4 * bank + k], random_below(8), 0);
        if (row.mask != '0)
          queue_row(bank, row, now, 1'b0);
      end
    endfunction

    function void split_rows(bit [3:0] tag, bit [31:0] mask, bit subword);
      int       count;
      int       owner [LANES];
      bit [1:0] size;
      bit       sign;
      count = 1 + random_below(max_rows);
      for (int lane = 0; lane < LANES; lane++)
        owner[lane] = random_below(count);
      size = subword ? 2'(random_below(3)) : 2'd2;
      sign = subword ? chance(50) : 1'b0;
      for (int part = 0; part < count; part++) begin
        row_t   row;
        bit     bad;
        longint not_before;
        bad = subword && chance(misalign_pct);
        row = blank_row(tag, (bad && chance(30)) ? 2'd3 : size, sign);
        for (int lane = 0; lane < LANES; lane++) begin
          if (mask[lane] && owner[lane] == part) begin
            int offset;
            offset = aligned_offset(row.size);
            if (bad && row.size == 2'd1)
              offset = 1 + 2 * random_below(2);
            else if (bad && row.size == 2'd2)
              offset = 1 + random_below(3);
            place_lane(row, lane, random_below(8), offset);
          end
        end
        if (row.mask == '0)
          continue;
        not_before = now;
        if (chance(delay_pct))
          not_before += longint'(random_below(delay_max));
        queue_row(random_below(bank_span), row, not_before, shuffle);
      end
    endfunction

    function bit [31:0] plan_mask();
      int pick;
      if (auto_masks == MASKS_FULL)
        return '1;
      pick = random_below(100);
      if (pick < 70)
        return '1;
      if (pick < 90)
        return random32();
      return '0;
    endfunction

    function bit dest_in_use(bit [7:0] dest);
      foreach (loads[index])
        if (loads[index].dest == dest)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [7:0] pick_dest();
      bit [7:0] dest;
      dest = 8'(random32());
      while (dest_in_use(dest))
        dest = 8'(random32());
      return dest;
    endfunction

    function void create_record(bit [3:0] tag, bit [31:0] mask, bit [7:0] dest, int style);
      load_record_t record;
      record.tag         = tag;
      record.dest        = dest;
      record.mask        = mask;
      record.written     = '0;
      record.checked     = 1'b1;
      record.alloc_cycle = now;
      for (int lane = 0; lane < LANES; lane++)
        record.value[lane] = '0;
      loads.push_back(record);
      allocations++;
      last_tag = tag;
      foreach (preset_rows[index])
        if (preset_rows[index].tag == tag)
          record_row(preset_rows[index]);
      preset_rows.delete();
      case (style)
        STYLE_STREAM:  stream_rows(tag, mask);
        STYLE_SPLIT:   split_rows(tag, mask, 1'b0);
        STYLE_SUBWORD: split_rows(tag, mask, 1'b1);
        default: ;
      endcase
    endfunction

    // Returns an empty string, or what is wrong with the retire of the oldest load.
    function string retire(bit [3:0] tag, bit [7:0] dest);
      load_record_t record;
      if (loads.size() == 0)
        return "a load retired with none in flight";
      record = loads.pop_front();
      if (record.tag != tag || record.dest != dest)
        return $sformatf("retired tag %0d dest %0d, oldest load is tag %0d dest %0d", tag, dest, record.tag, record.dest);
      if (!record.checked)
        return "";
      if (record.written != record.mask)
        return $sformatf("load tag %0d retired ahead of the bench delivering lanes %08x", record.tag, record.mask & ~record.written);
      for (int lane = 0; lane < LANES; lane++)
        if (record.mask[lane] && register_file[record.dest][lane] != record.value[lane])
          return $sformatf("register %0d lane %0d holds %08x after retire, expected %08x",
                           record.dest, lane, register_file[record.dest][lane], record.value[lane]);
      return "";
    endfunction

    function void write_lanes(bit [31:0] mask, bit [7:0] dest, bit [1023:0] data);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          register_file[dest][lane] = data[32 * lane +: 32];
    endfunction

    // BANK AND ISSUE SIDES
    function bit next_row(int bank, output row_t row);
      if (banks_hold || bank_hold[bank] || bank_fifo[bank].size() == 0 || bank_fifo[bank][0].not_before > now
          || chance(bank_gap_pct))
        return 1'b0;
      row = bank_fifo[bank].pop_front().row;
      return 1'b1;
    endfunction

    function bit next_plan(output load_plan_t plan);
      if (auto_loads > 0 && plan_fifo.size() == 0) begin
        load_plan_t fresh;
        fresh.mask  = plan_mask();
        fresh.style = auto_style;
        plan_fifo.push_back(fresh);
        auto_loads--;
      end
      if (plan_fifo.size() == 0 || chance(issue_gap_pct))
        return 1'b0;
      plan = plan_fifo.pop_front();
      return 1'b1;
    endfunction

    function void add_plan(bit [31:0] mask, int style);
      load_plan_t plan;
      plan.mask  = mask;
      plan.style = style;
      plan_fifo.push_back(plan);
    endfunction

    function void start(int style, int masks, int count);
      auto_style = style;
      auto_masks = masks;
      auto_loads = count;
    endfunction

    function void flush();
      for (int bank = 0; bank < TILES; bank++)
        bank_fifo[bank].delete();
      plan_fifo.delete();
      loads.delete();
    endfunction

    function bit pending();
      if (plan_fifo.size() != 0 || auto_loads != 0 || loads.size() != 0)
        return 1'b1;
      for (int bank = 0; bank < TILES; bank++)
        if (bank_fifo[bank].size() != 0)
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
