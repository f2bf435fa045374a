`timescale 1ns/1ps

module lrn_tb;
  import lrn_model::*;
  import lrn_traffic::*;

  // TIMING
  localparam real APB_PERIOD  = 10.03;  // not a multiple of the core period, so the two phases drift
  localparam real APB_PHASE   = 3.37;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  APB_WAIT_LIMIT  = 10;
  localparam int  STALL_WATCHDOG  = 3000;
  localparam real FOREVER_NS      = 1.0e12;

  real core_period;
  real enable_bound;            // CTRL write to bank_ready following it
  real core_reset_enable_bound;  // rst_n rise to bank_ready following CTRL.ENABLE
  real apb_reset_enable_bound;   // apb_rst_n rise to the same
  real irq_bound;               // error event to irq

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_ERR         = 12'h008;
  localparam bit [11:0] ADDR_STATUS      = 12'h00C;
  localparam bit [11:0] ADDR_RETIRED     = 12'h010;
  localparam bit [11:0] ADDR_LANE_WRITES = 12'h014;
  localparam bit [11:0] ADDR_ROWS        = 12'h020;
  localparam bit [11:0] ADDR_STALLS      = 12'h040;
  localparam bit [31:0] ID_VALUE         = 32'h4C52_4E01;
  localparam bit [31:0] CTRL_BITS        = 32'h0000_1F01;

  // DUT PORTS
  logic          core_clk;
  logic          apb_clk;
  logic          scan_clk;
  logic          rst_n;
  logic          apb_rst_n;
  logic [7:0]    bank_valid;
  wire  [7:0]    bank_ready;
  logic [255:0]  bank_data [TILES];
  logic [159:0]  bank_sel [TILES];
  logic [31:0]   bank_mask [TILES];
  logic [3:0]    bank_tag [TILES];
  logic [1:0]    bank_size [TILES];
  logic [7:0]    bank_signed;
  logic          ld_valid;
  wire           ld_ready;
  logic [31:0]   ld_mask;
  logic [7:0]    ld_dest;
  wire  [3:0]    ld_tag;
  wire           lane_valid;
  wire  [31:0]   lane_mask;
  wire  [1023:0] lane_data;
  wire  [3:0]    lane_tag;
  wire  [7:0]    lane_dest;
  wire           ret_valid;
  wire  [3:0]    ret_tag;
  wire  [7:0]    ret_dest;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq;
  logic          test_mode;
  logic          scan_en;
  logic          test_rst_n;
  logic [39:0]   scan_in;
  wire  [39:0]   scan_out;

  lrn_top dut (
    .bank0_valid(bank_valid[0]), .bank0_ready(bank_ready[0]), .bank0_data(bank_data[0]), .bank0_sel(bank_sel[0]),
    .bank0_mask(bank_mask[0]), .bank0_tag(bank_tag[0]), .bank0_size(bank_size[0]), .bank0_signed(bank_signed[0]),
    .bank1_valid(bank_valid[1]), .bank1_ready(bank_ready[1]), .bank1_data(bank_data[1]), .bank1_sel(bank_sel[1]),
    .bank1_mask(bank_mask[1]), .bank1_tag(bank_tag[1]), .bank1_size(bank_size[1]), .bank1_signed(bank_signed[1]),
    .bank2_valid(bank_valid[2]), .bank2_ready(bank_ready[2]), .bank2_data(bank_data[2]), .bank2_sel(bank_sel[2]),
    .bank2_mask(bank_mask[2]), .bank2_tag(bank_tag[2]), .bank2_size(bank_size[2]), .bank2_signed(bank_signed[2]),
    .bank3_valid(bank_valid[3]), .bank3_ready(bank_ready[3]), .bank3_data(bank_data[3]), .bank3_sel(bank_sel[3]),
    .bank3_mask(bank_mask[3]), .bank3_tag(bank_tag[3]), .bank3_size(bank_size[3]), .bank3_signed(bank_signed[3]),
    .bank4_valid(bank_valid[4]), .bank4_ready(bank_ready[4]), .bank4_data(bank_data[4]), .bank4_sel(bank_sel[4]),
    .bank4_mask(bank_mask[4]), .bank4_tag(bank_tag[4]), .bank4_size(bank_size[4]), .bank4_signed(bank_signed[4]),
    .bank5_valid(bank_valid[5]), .bank5_ready(bank_ready[5]), .bank5_data(bank_data[5]), .bank5_sel(bank_sel[5]),
    .bank5_mask(bank_mask[5]), .bank5_tag(bank_tag[5]), .bank5_size(bank_size[5]), .bank5_signed(bank_signed[5]),
    .bank6_valid(bank_valid[6]), .bank6_ready(bank_ready[6]), .bank6_data(bank_data[6]), .bank6_sel(bank_sel[6]),
    .bank6_mask(bank_mask[6]), .bank6_tag(bank_tag[6]), .bank6_size(bank_size[6]), .bank6_signed(bank_signed[6]),
    .bank7_valid(bank_valid[7]), .bank7_ready(bank_ready[7]), .bank7_data(bank_data[7]), .bank7_sel(bank_sel[7]),
    .bank7_mask(bank_mask[7]), .bank7_tag(bank_tag[7]), .bank7_size(bank_size[7]), .bank7_signed(bank_signed[7]),
    .ld_valid(ld_valid), .ld_ready(ld_ready), .ld_mask(ld_mask), .ld_dest(ld_dest), .ld_tag(ld_tag),
    .lane_valid(lane_valid), .lane_mask(lane_mask), .lane_data(lane_data), .lane_tag(lane_tag), .lane_dest(lane_dest),
    .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_dest(ret_dest),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .irq(irq),
    .test_mode(test_mode), .scan_en(scan_en), .test_rst_n(test_rst_n), .scan_clk(scan_clk),
    .scan_in(scan_in), .scan_out(scan_out),
    .core_clk(core_clk), .rst_n(rst_n)
  );

  // BENCH STATE
  network_model  model;
  traffic_source traffic;
  load_plan_t   plan_current;
  string        test_name;
  int           errors;
  longint       cycle;
  bit           functional;        // core loop drives and checks
  bit           core_checks_on;    // core reset has acted once
  bit           apb_checks_on;     // APB reset has acted once
  bit           latency_run;

  // presampled just ahead of each core edge
  bit           pre_rst_n;
  bit           rst_n_fell;        // rst_n fell since the last presample
  bit           pre_bank_fire [TILES];
  row_t         pre_row [TILES];
  bit           pre_ld_fire;
  bit [31:0]    pre_ld_mask;
  bit [7:0]     pre_ld_dest;
  bit [3:0]     pre_ld_tag;
  longint       pre_accept_cycle [TILES];

  // stimulus
  bit [7:0]     forced_dest;
  bit           forced_dest_use;
  bit           core_clk_run;
  bit           shift_watch;
  bit           scan_high_seen [40];

  // tag of the load that retires next
  bit [3:0]     ret_expect_tag;

  // counters seen at the ports since the last core reset
  longint       retired_count;
  longint       lane_write_count;
  longint       rows_count [TILES];
  longint       stalls_count [TILES];
  longint       backpressure_cycles;
  longint       full_cycles;
  longint       last_retire_cycle;

  // core reset and ENABLE tracking
  bit           core_up;
  longint       release_cycle;
  int           depth_low;         // queue depths that bank_ready has been consistent with
  int           depth_high;
  bit           depth_failed;
  bit           apb_enable;
  bit [4:0]     irq_enable;
  bit [31:0]    ctrl_value;
  real          en_on_since;
  real          en_off_until;
  real          core_fall_time;
  real          core_rise_time;
  real          apb_rise_time;
  real          irq_change_time;
  real          enable_seen_time;
  real          enable_mark;
  real          enable_latency_max;
  real          reset_phase;       // where in the cycle rst_n moves, between the drive and sample points
  int           core_waits_max;

  // scan_out activity in the shift run
  int           scan_rises [40];
  int           scan_falls [40];

  // REPORTING
  function automatic void fail(string message);
    $display("BENCH FAIL [%s] cycle %0d time %0.3f ns: %s", test_name, cycle, $realtime, message);
    errors++;
    if (errors >= 8)
      $fatal(1, "BENCH FAIL: too many errors");
  endfunction

  function automatic bit [1023:0] spread(bit [31:0] mask);
    bit [1023:0] wide;
    for (int lane = 0; lane < LANES; lane++)
      wide[32 * lane +: 32] = {32{mask[lane]}};
    return wide;
  endfunction

  // CORE CYCLE
  function automatic void clear_counts();
    retired_count    = 0;
    lane_write_count = 0;
    for (int bank = 0; bank < TILES; bank++) begin
      rows_count[bank]   = 0;
      stalls_count[bank] = 0;
    end
  endfunction

  function automatic void presample();
    // A pulse that ends before this point still resets the core at the next edge.
    pre_rst_n  = rst_n && !rst_n_fell;
    rst_n_fell = 1'b0;
    for (int bank = 0; bank < TILES; bank++) begin
      pre_bank_fire[bank] = bank_valid[bank] && bank_ready[bank];
      pre_row[bank].data  = bank_data[bank];
      pre_row[bank].sel   = bank_sel[bank];
      pre_row[bank].mask  = bank_mask[bank];
      pre_row[bank].tag   = bank_tag[bank];
      pre_row[bank].size  = bank_size[bank];
      pre_row[bank].sign  = bank_signed[bank];
      // STALLS counts from the cycle that starts at the synchronizer's release edge
      if (rst_n && bank_valid[bank] && !bank_ready[bank]) begin
        if (cycle - release_cycle >= 2)
          stalls_count[bank]++;
        if (enable_must_be_on())
          backpressure_cycles++;
      end
      if (!rst_n && bank_ready[bank])
        fail($sformatf("bank%0d_ready high while rst_n is low", bank));
    end
    pre_ld_fire = ld_valid && ld_ready;
    pre_ld_mask = ld_mask;
    pre_ld_dest = ld_dest;
    pre_ld_tag  = ld_tag;
    if (ld_valid && !ld_ready && rst_n && core_up)
      full_cycles++;
    if (!rst_n && ld_ready)
      fail("ld_ready high while rst_n is low");
  endfunction

  function automatic void edge_step();
    string    problem;
    bit [3:0] new_tag;
    bit [4:0] errors_before;
    errors_before = model.err_set | model.err_unsure;
    if (!pre_rst_n) begin
      model.reset();
      clear_counts();
      core_checks_on = 1'b1;
    end else begin
      new_tag = model.tail;
      problem = model.step(pre_bank_fire, pre_row, pre_ld_fire, pre_ld_mask, pre_ld_dest);
      if (problem != "")
        fail(problem);
      for (int bank = 0; bank < TILES; bank++) begin
        if (pre_bank_fire[bank]) begin
          rows_count[bank]++;
          pre_accept_cycle[bank] = cycle;
          bank_valid[bank]       = 1'b0;
        end
      end
      if (pre_ld_fire) begin
        if (pre_ld_tag != new_tag)
          fail($sformatf("load accepted while ld_tag showed %0d, allocated tag is %0d", pre_ld_tag, new_tag));
        ld_valid = 1'b0;
        traffic.create_record(new_tag, pre_ld_mask, pre_ld_dest, plan_current.style);
      end
    end
    if ((model.err_set | model.err_unsure) != errors_before)
      irq_change_time = $realtime;
    ret_expect_tag = traffic.loads.size() > 0 ? traffic.loads[0].tag : 4'd0;
  endfunction

  function automatic string lane_difference();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_data[32 * lane +: 32] != model.r5.data[32 * lane +: 32])
        return $sformatf("lane %0d is %08x, expected %08x", lane, lane_data[32 * lane +: 32], model.r5.data[32 * lane +: 32]);
    return "";
  endfunction

  function automatic void check_outputs();
    if (!core_checks_on)
      return;

    // lane write
    if (lane_valid !== model.r5.valid) begin
      fail($sformatf("lane_valid %b, expected %b (expected tag %0d mask %08x)", lane_valid, model.r5.valid, model.r5.tag, model.r5.mask));
    end else if (lane_valid) begin
      if (lane_mask !== model.r5.mask)
        fail($sformatf("lane_mask %08x, expected %08x (tag %0d)", lane_mask, model.r5.mask, model.r5.tag));
      if (lane_tag !== model.r5.tag)
        fail($sformatf("lane_tag %0d, expected %0d", lane_tag, model.r5.tag));
      if (lane_dest !== model.r5.dest)
        fail($sformatf("lane_dest %0d, expected %0d (tag %0d)", lane_dest, model.r5.dest, model.r5.tag));
      if (lane_data !== model.r5.data)
        fail($sformatf("lane_data wrong for tag %0d: %s", model.r5.tag, lane_difference()));
    end
    if (lane_valid === 1'b1) begin
      lane_write_count++;
      traffic.write_lanes(lane_mask, lane_dest, lane_data);
    end

    // retire
    if (ret_valid !== model.ret_valid) begin
      fail($sformatf("ret_valid %b, expected %b (head tag %0d)", ret_valid, model.ret_valid, model.ret_tag));
    end else if (ret_valid) begin
      if (ret_tag !== model.ret_tag || ret_dest !== model.ret_dest)
        fail($sformatf("ret_tag %0d ret_dest %0d, expected %0d and %0d", ret_tag, ret_dest, model.ret_tag, model.ret_dest));
    end
    if (model.ret_valid) begin
      string problem;
      retired_count++;
      last_retire_cycle = cycle;
      problem           = traffic.retire(model.ret_tag, model.ret_dest);
      if (problem != "")
        fail(problem);
    end

    // load issue
    if (ld_tag !== model.ld_tag())
      fail($sformatf("ld_tag %0d, expected %0d", ld_tag, model.ld_tag()));
    if (!rst_n) begin
      if (ld_ready !== 1'b0)
        fail("ld_ready high in core reset");
    end else if (!core_up) begin
      // the top's synchronizer releases at the second edge after rst_n rises
      if (cycle - release_cycle >= 2) begin
        core_up = 1'b1;
        if (ld_ready !== 1'b1)
          fail($sformatf("ld_ready low %0d cycles after rst_n rose", cycle - release_cycle));
      end else if (ld_ready !== 1'b0) begin
        fail($sformatf("ld_ready high %0d cycles after rst_n rose, before the synchronizer releases", cycle - release_cycle));
      end
    end else if (ld_ready !== model.ld_ready()) begin
      fail($sformatf("ld_ready %b, expected %b with %0d loads in flight", ld_ready, model.ld_ready(), model.count));
    end

    // bank ready, and the queue depth that it implies: ready falls when the queue is full
    for (int bank = 0; bank < TILES; bank++) begin
      int left;
      left = model.queue[bank].size();
      if (!rst_n && bank_ready[bank] !== 1'b0) begin
        fail($sformatf("bank%0d_ready high in core reset", bank));
      end else if (!enable_may_be_on() && bank_ready[bank] !== 1'b0) begin
        fail($sformatf("bank%0d_ready high while CTRL.ENABLE is 0", bank));
      end else if (rst_n && bank_ready[bank] === 1'b1) begin
        if (left + 1 > depth_low)
          depth_low = left + 1;
      end else if (enable_must_be_on() && bank_ready[bank] === 1'b0) begin
        if (left < depth_high)
          depth_high = left;
      end
      if (depth_low > depth_high && !depth_failed) begin
        fail($sformatf("bank%0d_ready %b with %0d rows in the queue fits no queue depth of 2 to 4",
                       bank, bank_ready[bank], left));
        depth_failed = 1'b1;
      end
    end
    if (enable_seen_time < 0.0 && apb_enable && bank_ready != '0) begin
      enable_seen_time = $realtime;
    end

    // progress
    if (traffic.loads.size() > 0 && cycle - last_retire_cycle > STALL_WATCHDOG
        && cycle - traffic.loads[0].alloc_cycle > STALL_WATCHDOG)
      $fatal(1, $sformatf("BENCH FAIL [%s] cycle %0d: no load retired for %0d cycles (oldest tag %0d)",
                          test_name, cycle, STALL_WATCHDOG, traffic.loads[0].tag));
  endfunction

  function automatic void put_row(int bank, row_t row);
    bank_data[bank]   = row.data;
    bank_sel[bank]    = row.sel;
    bank_mask[bank]   = row.mask;
    bank_tag[bank]    = row.tag;
    bank_size[bank]   = row.size;
    bank_signed[bank] = row.sign;
  endfunction

  function automatic void drive_inputs();
    traffic.now = cycle;
    for (int bank = 0; bank < TILES; bank++) begin
      row_t row;
      if (bank_valid[bank])
        continue;
      if (traffic.next_row(bank, row)) begin
        put_row(bank, row);
        bank_valid[bank] = 1'b1;
      end else begin
        put_row(bank, traffic.junk_row());
      end
    end
    if (!ld_valid) begin
      if (traffic.next_plan(plan_current)) begin
        ld_valid = 1'b1;
        ld_mask  = plan_current.mask;
        ld_dest  = forced_dest_use ? forced_dest : traffic.pick_dest();
      end else begin
        ld_mask = traffic.random32();
        ld_dest = 8'(traffic.random32());
      end
    end
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      cycle++;
      traffic.now = cycle;
      #(0.15 * core_period);
      if (functional) begin
        edge_step();
        check_outputs();
        drive_inputs();
      end
      #(0.75 * core_period);
      if (functional)
        presample();
    end
  endtask

  // ENABLE TRACKING
  function automatic bit enable_may_be_on();
    return apb_enable || $realtime < en_off_until;
  endfunction

  function automatic bit enable_must_be_on();
    return apb_enable && $realtime >= en_on_since && rst_n && core_up;
  endfunction

  function automatic void note_ctrl_write(bit [31:0] value);
    if (apb_enable && !value[0])
      en_off_until = $realtime + enable_bound;
    if (!apb_enable && value[0]) begin
      en_on_since      = $realtime + enable_bound;
      enable_seen_time = -1.0;
      enable_mark      = $realtime;
    end
    apb_enable      = value[0];
    irq_enable      = value[12:8];
    ctrl_value      = value & CTRL_BITS;
    irq_change_time = $realtime;
  endfunction

  function automatic void note_enable_latency();
    if (enable_seen_time >= 0.0 && enable_seen_time - enable_mark > enable_latency_max)
      enable_latency_max = enable_seen_time - enable_mark;
  endfunction

  // APB
  bit [31:0] apb_rdata;
  bit        apb_err;
  int        apb_waits;

  function automatic int register_kind(bit [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word <= 1)
      return 1;
    if (word >= 2 && word <= 5)
      return 2;
    if (word >= 8 && word <= 23)
      return 2;
    return 0;
  endfunction

  function automatic void note_write(bit [11:0] address, bit [31:0] value);
    if (address[11:2] == ADDR_CTRL[11:2])
      note_ctrl_write(value);
    if (address[11:2] == ADDR_ERR[11:2]) begin
      model.clear_errors(value[4:0]);
      irq_change_time = $realtime;
    end
  endfunction

  // Every transfer runs in this one process, so that the simulator builds it once.
  bit        request_pending;
  bit        err_write_open;  // the clear may land in the core before the access completes
  bit        access_core_alive;
  bit        request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  longint    edge_counts [$];  // a counter read's count at each apb_clk edge of its transfer
  longint    read_limit;

  function automatic bit is_counter(bit [11:0] address);
    int word;
    word = int'(address[11:2]);
    return address == ADDR_RETIRED || address == ADDR_LANE_WRITES || (word >= 8 && word <= 23);
  endfunction

  function automatic void note_edge_count(bit [11:0] address);
    if (is_counter(address))
      edge_counts.push_back(counter_now(address));
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    request_write   = write;
    request_address = address;
    request_data    = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic apb_server();
    real       start;
    int        kind;
    bit        core_down;
    bit        core_alive;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    forever begin
      wait (request_pending);
      write          = request_write;
      address        = request_address;
      wdata          = request_data;
      kind           = register_kind(address);
      err_write_open = write && address[11:2] == ADDR_ERR[11:2];
      @(posedge apb_clk);
      #1;
      edge_counts.delete();
      note_edge_count(address);
      start       = $realtime;
      core_down   = !rst_n && start > core_fall_time + 4.0 * APB_PERIOD;
      core_alive  = rst_n && core_up && start > core_rise_time + 12.0 * APB_PERIOD + 11.0 * core_period;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = wdata;
      @(posedge apb_clk);
      #1;
      note_edge_count(address);
      apb_penable = 1'b1;
      apb_waits   = 0;
      forever begin
        #(APB_PERIOD - 2.5);
        if (apb_pready === 1'b1)
          break;
        apb_waits++;
        if (apb_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of %03x waited more than %0d cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
          break;
        end
        @(posedge apb_clk);
        #1;
        note_edge_count(address);
      end
      apb_rdata  = apb_prdata;
      apb_err    = apb_pslverr;
      core_down  = core_down && !rst_n;
      core_alive = core_alive && rst_n && core_fall_time < start;
      @(posedge apb_clk);
      if (write && !apb_err)
        note_write(address, wdata);
      err_write_open    = 1'b0;
      access_core_alive = core_alive;
      #1;
      note_edge_count(address);
      if (edge_counts.size() > 0)
        read_limit = edge_counts[edge_counts.size() > 3 ? edge_counts.size() - 4 : 0];
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'(traffic.random32());
      apb_paddr   = 12'(traffic.random32());
      apb_pwdata  = traffic.random32();

      case (kind)
        0: begin
          if (!apb_err || (apb_waits != 0 && start > apb_rise_time + 4.0 * APB_PERIOD))
            fail($sformatf("access to unmapped %03x: pslverr %b after %0d wait states", address, apb_err, apb_waits));
          if (!write && apb_rdata != '0)
            fail($sformatf("read of unmapped %03x returned %08x", address, apb_rdata));
        end
        1: begin
          if (apb_err)
            fail($sformatf("pslverr on %03x", address));
          if (apb_waits != 0 && start > apb_rise_time + 4.0 * APB_PERIOD)
            fail($sformatf("%0d wait states on APB-domain register %03x", apb_waits, address));
        end
        default: begin
          if (core_down) begin
            if (!apb_err || apb_waits != 0)
              fail($sformatf("access to %03x in core reset: pslverr %b after %0d waits, expected pslverr at once", address, apb_err, apb_waits));
            if (!write && apb_rdata != '0)
              fail($sformatf("read of %03x in core reset returned %08x", address, apb_rdata));
          end else if (core_alive) begin
            if (apb_err)
              fail($sformatf("pslverr on %03x with the core out of reset", address));
            if (apb_waits > core_waits_max)
              core_waits_max = apb_waits;
          end else if (apb_err && !write && apb_rdata != '0) begin
            fail($sformatf("read of %03x ended in pslverr with data %08x", address, apb_rdata));
          end
        end
      endcase
      request_pending = 1'b0;
    end
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    apb_access(1'b1, address, value);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected);
    apb_access(1'b0, address, traffic.random32());
    if (!apb_err && apb_rdata !== expected)
      fail($sformatf("read %03x gave %08x, expected %08x", address, apb_rdata, expected));
  endtask

  task automatic expect_err(string scenario = "");
    bit [4:0] unsure;
    unsure = model.err_unsure;
    apb_access(1'b0, ADDR_ERR, traffic.random32());
    if (apb_rdata[31:5] != '0 || ((apb_rdata[4:0] ^ model.err_set) & ~unsure) != '0)
      fail($sformatf("%sERR reads %08x, expected %02x (bits %02x either way)",
                     scenario == "" ? "" : {scenario, ": "}, apb_rdata, model.err_set, unsure));
  endtask

  function automatic longint counter_now(bit [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (address == ADDR_RETIRED)
      return retired_count;
    if (address == ADDR_LANE_WRITES)
      return lane_write_count;
    if (word >= 8 && word <= 15)
      return rows_count[word - 8];
    return stalls_count[word - 16];
  endfunction

  // A counter read while traffic runs must lie between its value a few cycles
  // before the request and its value at the apb_clk edge three cycles before
  // completion, the last edge at which the core can have taken it.
  task automatic read_in_traffic(bit [11:0] address);
    longint low;
    longint high;
    low = counter_now(address) - 4;
    apb_access(1'b0, address, traffic.random32());
    high = read_limit;
    if ((apb_err && access_core_alive) || (!apb_err && (longint'(apb_rdata) < low || longint'(apb_rdata) > high)))
      fail($sformatf("counter %03x read %0d in traffic, expected %0d to %0d", address, apb_rdata, low, high));
  endtask

  task automatic check_status();
    apb_access(1'b0, ADDR_STATUS, traffic.random32());
    if (apb_rdata !== {23'd0, apb_enable, 3'd0, 5'(model.count)})
      fail($sformatf("STATUS reads %08x, expected ENABLE %b and %0d in flight", apb_rdata, apb_enable, model.count));
  endtask

  task automatic check_all_registers();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, ctrl_value);
    expect_err();
    check_status();
    expect_read(ADDR_RETIRED, 32'(retired_count));
    expect_read(ADDR_LANE_WRITES, 32'(lane_write_count));
    for (int bank = 0; bank < TILES; bank++)
      expect_read(ADDR_ROWS + 12'(4 * bank), 32'(rows_count[bank]));
    for (int bank = 0; bank < TILES; bank++)
      expect_read(ADDR_STALLS + 12'(4 * bank), 32'(stalls_count[bank]));
  endtask

  task automatic apb_monitor();
    bit reset_at_edge;
    forever begin
      @(posedge apb_clk);
      reset_at_edge = !apb_rst_n;
      if (reset_at_edge)
        apb_checks_on = 1'b1;
      #(APB_PERIOD - 1.5);
      if (test_mode !== 1'b0 || !apb_checks_on)
        continue;
      if (!apb_rst_n) begin
        if (apb_pready !== 1'b0)
          fail("apb_pready high in APB reset");
        if (reset_at_edge && irq !== 1'b0)
          fail("irq high in APB reset");
      end else if ($realtime - irq_change_time >= irq_bound && (model.err_unsure & irq_enable) == '0
                   && core_checks_on && functional && !err_write_open) begin
        if (irq !== |(model.err_set & irq_enable))
          fail($sformatf("irq %b, expected %b (ERR %02x, IRQ_EN %02x)", irq, |(model.err_set & irq_enable), model.err_set, irq_enable));
      end
    end
  endtask

  // RESETS
  task automatic flush_traffic();
    traffic.flush();
    bank_valid = '0;
    ld_valid   = 1'b0;
  endtask

  task automatic core_reset_assert(bit flush);
    reset_phase = 0.25 + 0.01 * real'(traffic.random_below(61));
    @(posedge core_clk);
    #(reset_phase * core_period);
    rst_n          = 1'b0;
    rst_n_fell     = 1'b1;
    core_up        = 1'b0;
    core_fall_time = $realtime;
    en_off_until   = 0.0;
    #0.01;
    if (bank_ready !== '0 || ld_ready !== 1'b0)
      fail($sformatf("ready still high 10 ps after rst_n fell (bank %02x, ld %b)", bank_ready, ld_ready));
    if (flush)
      flush_traffic();
  endtask

  function automatic void core_reset_rise();
    rst_n          = 1'b1;
    core_rise_time = $realtime;
    release_cycle  = cycle;
    if (apb_enable) begin
      if (en_on_since < $realtime + core_reset_enable_bound)
        en_on_since = $realtime + core_reset_enable_bound;
      enable_seen_time = -1.0;
      enable_mark      = $realtime;
    end
  endfunction

  task automatic core_reset_release();
    @(posedge core_clk);
    #(reset_phase * core_period);
    core_reset_rise();
  endtask

  task automatic core_reset_pulse(int hold_cycles);
    core_reset_assert(1'b1);
    repeat (hold_cycles - 1) @(posedge core_clk);
    core_reset_release();
  endtask

  // rst_n rises again before the next edge, so the synchronizers hold the
  // core in reset for their two edges alone
  task automatic core_reset_glitch();
    real width;
    core_reset_assert(1'b1);
    width = 0.02 + 0.01 * real'(traffic.random_below(int'(100.0 * (0.95 - reset_phase))));
    #(width * core_period);
    core_reset_rise();
  endtask

  task automatic apb_reset_pulse(int hold_cycles, bit hold_access);
    @(posedge apb_clk);
    #4;
    apb_rst_n    = 1'b0;
    if (!apb_enable) begin
      apb_enable  = 1'b1;
      en_on_since = FOREVER_NS;
    end
    irq_enable      = '0;
    ctrl_value      = 32'h1;
    irq_change_time = $realtime;
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready high 10 ps after apb_rst_n fell");
    if (hold_access) begin
      // a CTRL write held through the reset must not land
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b1;
      apb_paddr   = ADDR_CTRL;
      apb_pwdata  = 32'h0000_1F00;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
    end
    repeat (hold_cycles) @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #3;
    apb_rst_n       = 1'b1;
    apb_rise_time   = $realtime;
    irq_change_time = $realtime;
    if (en_on_since >= FOREVER_NS) begin
      en_on_since      = $realtime + apb_reset_enable_bound;
      enable_seen_time = -1.0;
      enable_mark      = $realtime;
    end
  endtask

  // TEST HELPERS
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  task automatic wait_enabled();
    longint start;
    start = cycle;
    core_wait(1);
    while (!enable_must_be_on() || bank_ready !== '1) begin
      core_wait(1);
      if (cycle - start > 500) begin
        fail($sformatf("bank_ready %02x did not follow CTRL.ENABLE 1 within 500 cycles", bank_ready));
        break;
      end
    end
    note_enable_latency();
  endtask

  function automatic bit model_busy();
    if (model.r4.valid || model.r5.valid || model.ret_valid || model.count != 0)
      return 1'b1;
    for (int tile = 0; tile < TILES; tile++)
      if (model.queue[tile].size() != 0 || model.r2_valid[tile] || model.r3_valid[tile])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit traffic_pending();
    return traffic.pending() || ld_valid || bank_valid != '0;
  endfunction

  task automatic wait_quiet();
    int     idle;
    longint start;
    idle  = 0;
    start = cycle;
    while (idle < 20) begin
      core_wait(1);
      if (traffic_pending() || model_busy())
        idle = 0;
      else
        idle++;
      if (cycle - start > 30000) begin
        fail("traffic did not drain");
        break;
      end
    end
  endtask

  task automatic issue_load(bit [31:0] mask, bit [7:0] dest, output bit [3:0] tag);
    int previous;
    previous        = traffic.allocations;
    forced_dest     = dest;
    forced_dest_use = 1'b1;
    traffic.add_plan(mask, STYLE_NONE);
    while (traffic.allocations == previous)
      core_wait(1);
    forced_dest_use = 1'b0;
    tag = traffic.last_tag;
  endtask

  task automatic wait_taken(int bank);
    longint start;
    start = cycle;
    while (traffic.bank_fifo[bank].size() != 0 || bank_valid[bank]) begin
      core_wait(1);
      if (cycle - start > 200) begin
        fail($sformatf("bank%0d row not taken within 200 cycles", bank));
        break;
      end
    end
  endtask

  // Empty loads retire on their own, so this moves ld_tag on without traffic.
  task automatic advance_tail(bit [3:0] target);
    bit [3:0] tag;
    for (int index = 0; index < ENTRIES && model.tail != target; index++)
      issue_load('0, 8'(220 + index), tag);
    if (model.tail != target)
      fail($sformatf("ld_tag did not reach %0d", target));
  endtask

  // The load's own row is the bank's next row after rows_before, and the
  // retire may come no sooner than five cycles after that row is taken.
  task automatic expect_retire_after(bit [3:0] tag, int bank, longint rows_before, string scenario);
    longint start;
    start = cycle;
    while (!(ret_valid === 1'b1 && ret_tag == tag)) begin
      core_wait(1);
      if (cycle - start > 500) begin
        fail($sformatf("%s: tag %0d did not retire within 500 cycles", scenario, tag));
        return;
      end
    end
    if (rows_count[bank] <= rows_before || cycle < pre_accept_cycle[bank] + 5)
      fail($sformatf("%s: tag %0d retired in cycle %0d, ahead of its own row on bank%0d", scenario, tag, cycle, bank));
  endtask

  task automatic start_up();
    #0.2;
    rst_n          = 1'b0;
    apb_rst_n      = 1'b0;
    core_up        = 1'b0;
    en_off_until   = 0.0;
    core_fall_time = $realtime;
    repeat (4) @(posedge apb_clk);
    #5;
    apb_rst_n     = 1'b1;
    apb_rise_time = $realtime;
    en_on_since   = FOREVER_NS;
    @(posedge core_clk);
    #(0.5 * core_period);
    rst_n            = 1'b1;
    core_rise_time   = $realtime;
    release_cycle    = cycle;
    en_on_since      = $realtime + core_reset_enable_bound;
    enable_mark      = apb_rise_time;
    enable_seen_time = -1.0;
    wait_enabled();
  endtask

  task automatic expect_error_bits(bit [4:0] bits, string scenario);
    if (model.err_set != bits)
      fail($sformatf("%s: the model flags %02x, the case was built for %02x", scenario, model.err_set, bits));
    expect_err(scenario);
  endtask

  // A core register that answers with pslverr reads 0, which would pass any
  // check of ERR against 0, so wait until the core answers.
  task automatic wait_core_registers();
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, ADDR_STATUS, traffic.random32());
      if (!apb_err)
        return;
    end
    fail("core registers still answer with pslverr");
  endtask

  task automatic clear_errors();
    apb_write(ADDR_ERR, 32'h1F);
    expect_err();
  endtask

  task automatic check_irq(bit expected, string scenario);
    #(irq_bound);
    if (irq !== expected)
      fail($sformatf("%s: irq %b, expected %b", scenario, irq, expected));
  endtask

  // ERROR CASES
  task automatic make_error(int kind);
    bit [3:0] tag;
    bit [3:0] younger;
    row_t     row;
    case (kind)
      ERR_ALIGN: begin
        issue_load(32'h0000_0003, 8'd29, tag);
        row = traffic.blank_row(tag, 2'd1, 1'b1);
        traffic.place_lane(row, 0, 3, 0);
        traffic.place_lane(row, 1, 5, 1);
        traffic.send_row(6, row, 0);
      end
      ERR_TAG_FREE: begin
        // the dropped row meets a valid row of another load in the same cycle
        issue_load(32'h0000_00FF, 8'd30, tag);
        traffic.send_row(0, traffic.word_row(tag, traffic.lane_range(0, 7)), 0);
        traffic.send_row(2, traffic.word_row(tag + 4'd5, traffic.lane_range(0, 7)), 0);
      end
      ERR_LANE_CLASH: begin
        issue_load('1, 8'd31, tag);
        traffic.send_row(0, traffic.word_row(tag, traffic.lane_range(0, 15)), 0);
        traffic.send_row(1, traffic.word_row(tag, traffic.lane_range(16, 31)), 0);
        traffic.send_row(2, traffic.word_row(tag, 32'h0010_0020), 0);
      end
      ERR_LANE_EXTRA: begin
        // one lane outside the mask, then one lane twice
        issue_load(32'h0000_FFFF, 8'd32, tag);
        traffic.send_row(3, traffic.word_row(tag, 32'h0010_0000), 0);
        traffic.send_row(0, traffic.word_row(tag, traffic.lane_range(0, 15)), 8);
        wait_quiet();
        issue_load('1, 8'd33, tag);
        traffic.send_row(0, traffic.word_row(tag, traffic.lane_range(0, 7)), 0);
        traffic.send_row(1, traffic.word_row(tag, 32'h0000_0008), 8);
        traffic.send_row(2, traffic.word_row(tag, traffic.lane_range(8, 31)), 16);
      end
      default: begin
        // the older load to register 40 is held back behind the younger one
        issue_load('1, 8'd40, tag);
        traffic.uncheck(tag);
        traffic.send_row(4, traffic.word_row(tag, traffic.lane_range(0, 15)), 30);
        traffic.send_row(6, traffic.word_row(tag, traffic.lane_range(16, 31)), 34);
        issue_load('1, 8'd40, younger);
        traffic.uncheck(younger);
        traffic.send_row(5, traffic.word_row(younger, '1), 0);
      end
    endcase
    wait_quiet();
  endtask

  // ERR is read after every row, because ALIGN is one sticky bit for all
  // tiles. With a probe lane only that lane takes the offset, so a lane whose
  // own test is broken cannot hide behind another misaligned lane.
  task automatic align_probe(int tile, bit [1:0] size, int offset, int probe_lane);
    bit [3:0]  tag;
    bit [31:0] lanes;
    bit        bad;
    row_t      row;
    lanes = traffic.random32() | 32'h1;
    if (probe_lane >= 0)
      lanes[probe_lane] = 1'b1;
    issue_load(lanes, traffic.pick_dest(), tag);
    row = traffic.blank_row(tag, size, 1'(traffic.random32()));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        if (probe_lane < 0 || lane == probe_lane)
          traffic.place_lane(row, lane, traffic.random_below(8), offset);
        else
          traffic.place_lane(row, lane, traffic.random_below(8), traffic.aligned_offset(size));
      end
    end
    bad = misaligned(row);
    traffic.send_row(tile, row, 0);
    while (traffic.bank_fifo[tile].size() != 0 || bank_valid[tile])
      core_wait(1);
    apb_access(1'b0, ADDR_ERR, traffic.random32());
    if (apb_err || apb_rdata !== {27'd0, model.err_set} || model.err_set != 5'(bad))
      fail($sformatf("tile %0d size %0d offset %0d lane %0d: ERR reads %08x, expected ALIGN %b",
                     tile, size, offset, probe_lane, apb_rdata, bad));
    if (bad)
      apb_write(ADDR_ERR, 32'h1);
  endtask

  // TESTS
  task automatic test_workload();
    longint retired_start;
    real    rate;
    start_up();
    traffic.issue_gap_pct = 0;
    traffic.bank_gap_pct  = 0;
    traffic.start(STYLE_STREAM, MASKS_FULL, 2900);
    core_wait(200);
    retired_start = retired_count;
    core_wait(2500);
    rate               = 100.0 * real'(retired_count - retired_start) / 2500.0;
    traffic.auto_loads = 0;
    wait_quiet();
    check_all_registers();
    $display("FIGURE wavefront_rate_pct %0.2f", rate);
    if (rate < 99.0)
      fail($sformatf("wavefront rate %0.2f%% under 99%%", rate));
  endtask

  task automatic test_conflicts();
    bit [3:0] older;
    bit [3:0] younger;
    bit [3:0] tag;
    start_up();

    // older load delayed behind a younger one
    issue_load('1, 8'd10, older);
    traffic.send_row(0, traffic.word_row(older, traffic.lane_range(0, 15)), 25);
    traffic.send_row(3, traffic.word_row(older, traffic.lane_range(16, 31)), 25);
    issue_load('1, 8'd11, younger);
    for (int bank = 0; bank < TILES; bank++)
      traffic.send_row(bank, traffic.word_row(younger, traffic.lane_range(4 * bank, 4 * bank + 3)), 0);
    wait_quiet();

    // two traffic.loads at once on two halves of the banks, several rows per bank
    issue_load('1, 8'd12, older);
    issue_load('1, 8'd13, younger);
    for (int part = 0; part < 4; part++) begin
      traffic.send_row(part, traffic.word_row(younger, traffic.lane_range(8 * part, 8 * part + 3)), 0);
      traffic.send_row(part, traffic.word_row(younger, traffic.lane_range(8 * part + 4, 8 * part + 7)), 0);
      traffic.send_row(4 + part, traffic.word_row(older, traffic.lane_range(8 * part, 8 * part + 7)), 0);
    end
    wait_quiet();

    // a row with an empty mask ahead of the lanes
    issue_load(32'h0000_00FF, 8'd14, tag);
    traffic.send_row(5, traffic.word_row(tag, '0), 0);
    traffic.send_row(2, traffic.word_row(tag, traffic.lane_range(0, 3)), 3);
    traffic.send_row(2, traffic.word_row(tag, traffic.lane_range(4, 5)), 3);
    traffic.send_row(2, traffic.word_row(tag, traffic.lane_range(6, 7)), 3);
    wait_quiet();

    // random conflicts and arrival order
    traffic.max_rows      = 12;
    traffic.shuffle       = 1'b1;
    traffic.delay_pct     = 20;
    traffic.delay_max     = 30;
    traffic.issue_gap_pct = 20;
    traffic.bank_gap_pct  = 10;
    traffic.start(STYLE_SPLIT, MASKS_MIXED, 400);
    core_wait(300);
    read_in_traffic(ADDR_RETIRED);
    read_in_traffic(ADDR_LANE_WRITES);
    read_in_traffic(ADDR_ROWS + 12'h8);
    wait_quiet();
    if (model.err_set != '0)
      fail($sformatf("legal traffic raised ERR %02x in the model", model.err_set));
    check_all_registers();
  endtask

  task automatic test_subword();
    bit [3:0] tag;
    row_t     row;
    start_up();

    // aligned rows only, with any offsets on unmasked lanes
    traffic.max_rows      = 6;
    traffic.shuffle       = 1'b1;
    traffic.misalign_pct  = 0;
    traffic.issue_gap_pct = 10;
    traffic.bank_gap_pct  = 10;
    traffic.start(STYLE_SUBWORD, MASKS_MIXED, 250);
    wait_quiet();
    expect_error_bits('0, "aligned rows");

    // every size, sign and offset, sign bits set and then clear
    for (int pass = 0; pass < 2; pass++) begin
      issue_load('1, 8'(20 + pass), tag);
      for (int part = 0; part < 8; part++) begin
        row      = traffic.blank_row(tag, 2'(part / 2), 1'(part % 2));
        row.data = pass == 0 ? (row.data | {32{8'h80}}) : (row.data & {32{8'h7F}});
        for (int offset = 0; offset < 4; offset++)
          traffic.place_lane(row, 4 * part + offset, traffic.random_below(8), offset);
        traffic.send_row(part, row, 0);
      end
      wait_quiet();
    end
    expect_error_bits(5'b00001, "size and offset table");
    clear_errors();

    // every tile, row by row: each size and offset, then one misaligned lane at a time
    for (int tile = 0; tile < TILES; tile++) begin
      for (int shape = 0; shape < 13; shape++)
        align_probe(tile, 2'(shape / 4), shape % 4, -1);
      for (int lane = 0; lane < LANES; lane++) begin
        align_probe(tile, 2'd2, 1, lane);
        align_probe(tile, 2'd2, 2, lane);
        align_probe(tile, 2'd1, 1, lane);
      end
    end

    // random traffic with misaligned rows
    traffic.misalign_pct = 15;
    traffic.start(STYLE_SUBWORD, MASKS_MIXED, 200);
    wait_quiet();
    check_all_registers();
  endtask

  task automatic test_stalls();
    bit [3:0] older;
    bit [3:0] younger;
    longint   previous;
    start_up();

    // random gaps on both sides
    traffic.max_rows      = 6;
    traffic.shuffle       = 1'b1;
    traffic.bank_gap_pct  = 60;
    traffic.issue_gap_pct = 40;
    traffic.start(STYLE_SPLIT, MASKS_MIXED, 150);
    wait_quiet();

    // tile 0 waits behind a long run of an older load on tile 1 until its queue is full
    traffic.bank_gap_pct  = 0;
    traffic.issue_gap_pct = 0;
    previous              = backpressure_cycles;
    issue_load('1, 8'd100, older);
    issue_load('1, 8'd101, younger);
    for (int part = 0; part < 16; part++)
      traffic.send_row(1, traffic.word_row(older, traffic.lane_range(2 * part, 2 * part + 1)), 0);
    for (int part = 0; part < 8; part++)
      traffic.send_row(0, traffic.word_row(younger, traffic.lane_range(4 * part, 4 * part + 3)), 0);
    wait_quiet();
    if (backpressure_cycles - previous < 4)
      fail($sformatf("queue-full case gave only %0d cycles of bank backpressure", backpressure_cycles - previous));

    // most rows of each load on two banks
    traffic.bank_span    = 2;
    traffic.max_rows     = 16;
    traffic.bank_gap_pct = 5;
    traffic.start(STYLE_SPLIT, MASKS_FULL, 60);
    wait_quiet();
    traffic.bank_span = TILES;

    // scoreboard full
    previous           = full_cycles;
    traffic.banks_hold = 1'b1;
    traffic.max_rows   = 4;
    traffic.start(STYLE_SPLIT, MASKS_FULL, 24);
    core_wait(60);
    if (model.count != ENTRIES || ld_ready !== 1'b0 || full_cycles - previous < 10)
      fail($sformatf("scoreboard-full case: %0d in flight, ld_ready %b", model.count, ld_ready));
    check_status();
    traffic.banks_hold = 1'b0;
    wait_quiet();

    // CTRL.ENABLE low holds every bank_ready low
    traffic.start(STYLE_SPLIT, MASKS_MIXED, 80);
    core_wait(20);
    apb_write(ADDR_CTRL, 32'h0);
    core_wait(100);
    apb_access(1'b0, ADDR_STATUS, traffic.random32());
    if (apb_rdata[8] !== 1'b0 || apb_rdata[4:0] > 5'd16)
      fail($sformatf("STATUS %08x with CTRL.ENABLE 0", apb_rdata));
    core_wait(50);
    apb_write(ADDR_CTRL, 32'h1);
    wait_quiet();
    check_all_registers();
  endtask

  task automatic test_errors();
    bit [3:0] tag;
    bit [3:0] head_tag;
    int       previous;
    longint   taken;
    longint   rows_before;
    start_up();

    // tag allocated again under a granted row
    // The head and 15 empty loads behind it fill the scoreboard. The head is
    // completed by a row taken at edge k, a stray copy of one of its lanes is
    // taken at k+3 and granted in the head's retire cycle, and ld_valid is
    // held so that the head's tag is allocated again at k+6, one edge before
    // the stray lane reaches the scoreboard.
    issue_load(traffic.lane_range(0, 7), 8'd90, head_tag);
    for (int index = 0; index < ENTRIES - 1; index++)
      issue_load('0, 8'(91 + index), tag);
    if (model.count != ENTRIES)
      fail($sformatf("%0d loads in flight, expected a full scoreboard", model.count));
    previous        = traffic.allocations;
    forced_dest     = 8'd110;
    forced_dest_use = 1'b1;
    traffic.add_plan(32'h0000_0020, STYLE_NONE);
    traffic.send_row(2, traffic.word_row(head_tag, traffic.lane_range(0, 7)), 1);
    traffic.send_stray(5, traffic.word_row(head_tag, 32'h0000_0020), 4);
    taken = cycle;
    while (traffic.allocations == previous && cycle - taken < 40)
      core_wait(1);
    forced_dest_use = 1'b0;
    tag             = traffic.last_tag;
    taken           = pre_accept_cycle[2];
    if (traffic.allocations == previous || tag != head_tag || pre_accept_cycle[5] != taken + 3
        || traffic.loads[traffic.loads.size() - 1].alloc_cycle != taken + 6)
      fail("the stray row and the new allocation were not taken 3 and 6 edges after the head's row");
    rows_before = rows_count[3];
    traffic.send_row(3, traffic.word_row(tag, 32'h0000_0020), 30);
    expect_retire_after(tag, 3, rows_before, "tag allocated again under a granted row");
    wait_quiet();
    expect_error_bits(5'b01000, "tag allocated again under a granted row");
    clear_errors();

    // empty rows that outlive their load
    // An empty row taken one edge before its load retires competes with the
    // tag free. Once the tag is in use again the same row gives an empty lane
    // write that counts for the new load.
    issue_load(traffic.lane_range(8, 11), 8'd111, tag);
    traffic.send_row(3, traffic.word_row(tag, traffic.lane_range(8, 11)), 1);
    traffic.send_row(6, traffic.word_row(tag, '0), 5);
    wait_quiet();
    if (pre_accept_cycle[6] != pre_accept_cycle[3] + 4)
      fail("the empty row was not taken 4 edges after its load's row");
    expect_error_bits(5'b00010, "empty row after its load retired");
    clear_errors();
    advance_tail(tag);
    issue_load(traffic.lane_range(12, 15), 8'd112, tag);
    traffic.send_row(6, traffic.word_row(tag, '0), 0);
    taken = cycle;
    while (!(lane_valid === 1'b1 && lane_tag == tag && lane_mask == '0) && cycle - taken < 40)
      core_wait(1);
    if (cycle - taken >= 40)
      fail("no empty lane write for an empty row on a tag in use again");
    traffic.send_row(7, traffic.word_row(tag, traffic.lane_range(12, 15)), 0);
    wait_quiet();
    expect_error_bits('0, "empty row on a tag in use again");

    // lanes written first by a bank that does not owe them
    // Bank 4 writes lanes 16 to 19, which bank 0 owes, and the load retires
    // with bank 4's data. Bank 0's late row finds the tag free, or counts for
    // the tag's next load, whose own row for those lanes is then extra.
    issue_load(traffic.lane_range(16, 23), 8'd113, tag);
    traffic.send_row(4, traffic.word_row(tag, traffic.lane_range(16, 19)), 0);
    traffic.send_row(1, traffic.word_row(tag, traffic.lane_range(20, 23)), 2);
    wait_quiet();
    traffic.send_stray(0, traffic.word_row(tag, traffic.lane_range(16, 19)), 0);
    wait_quiet();
    expect_error_bits(5'b00010, "owner's row after another bank completed the load");
    clear_errors();
    issue_load(traffic.lane_range(16, 23), 8'd114, tag);
    traffic.send_row(4, traffic.word_row(tag, traffic.lane_range(16, 19)), 0);
    traffic.send_row(1, traffic.word_row(tag, traffic.lane_range(20, 23)), 2);
    wait_quiet();
    advance_tail(tag);
    issue_load(traffic.lane_range(16, 23), 8'd115, tag);
    traffic.send_stray(0, traffic.word_row(tag, traffic.lane_range(16, 19)), 0);
    rows_before = rows_count[2];
    traffic.send_row(5, traffic.word_row(tag, traffic.lane_range(16, 19)), 8);
    traffic.send_row(2, traffic.word_row(tag, traffic.lane_range(20, 23)), 16);
    expect_retire_after(tag, 2, rows_before, "owner's row on a tag in use again");
    wait_quiet();
    expect_error_bits(5'b01000, "owner's row on a tag in use again");
    clear_errors();

    // every ERR bit
    for (int kind = 0; kind < 5; kind++) begin
      make_error(kind);
      expect_error_bits(5'(1 << kind), $sformatf("error case %0d", kind));
      clear_errors();
    end

    // a row for a load that has already retired
    issue_load(32'h0000_0030, 8'd34, tag);
    traffic.send_row(7, traffic.word_row(tag, 32'h0000_0030), 0);
    wait_quiet();
    traffic.send_row(3, traffic.word_row(tag, 32'h0000_0030), 0);
    wait_quiet();
    expect_error_bits(5'b00010, "row after its load retired");
    clear_errors();

    // each interrupt enable alone, with another error set beside it
    for (int kind = 0; kind < 5; kind++) begin
      int other;
      other = (kind + 1) % 5;
      apb_write(ADDR_CTRL, 32'h1 | (32'h100 << kind));
      make_error(other);
      check_irq(1'b0, $sformatf("IRQ_EN %0d with error %0d", kind, other));
      make_error(kind);
      check_irq(1'b1, $sformatf("IRQ_EN %0d with its error", kind));
      apb_write(ADDR_ERR, 32'hFFFF_FFE0);
      expect_error_bits(5'((1 << kind) | (1 << other)), "write of zeros to ERR");
      apb_write(ADDR_ERR, 32'(1 << kind));
      expect_error_bits(5'(1 << other), "ERR bit cleared");
      check_irq(1'b0, $sformatf("IRQ_EN %0d after its error cleared", kind));
      clear_errors();
    end
    apb_write(ADDR_CTRL, 32'h1F01);
    make_error(ERR_LANE_CLASH);
    check_irq(1'b1, "all enables");
    apb_write(ADDR_CTRL, 32'h0001);
    check_irq(1'b0, "enables off");
    clear_errors();
    check_all_registers();
  endtask

  task automatic test_apb();
    bit [11:0] unmapped [12];
    start_up();
    check_all_registers();

    // CTRL holds only ENABLE and IRQ_EN, and paddr[1:0] is ignored
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h0000_1F01);
    apb_write(ADDR_CTRL, 32'h0000_0A01);
    expect_read(ADDR_CTRL, 32'h0000_0A01);
    apb_write(ADDR_CTRL | 12'h3, 32'h0000_1501);
    expect_read(ADDR_CTRL | 12'h2, 32'h0000_1501);
    expect_read(ADDR_ID | 12'h1, ID_VALUE);
    apb_write(ADDR_CTRL, 32'h1);

    // a CTRL write while the previous value is still crossing must reach the core too
    for (int gap = 0; gap < 6; gap++) begin
      apb_write(ADDR_CTRL, 32'h0);
      repeat (gap) @(posedge apb_clk);
      apb_write(ADDR_CTRL, 32'h1);
      wait_enabled();
      check_status();
      apb_write(ADDR_CTRL, 32'h1);
      repeat (gap) @(posedge apb_clk);
      apb_write(ADDR_CTRL, 32'h0);
      #(enable_bound);
      check_status();
      apb_write(ADDR_CTRL, 32'h1);
      wait_enabled();
    end

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, '1);
    apb_write(ADDR_RETIRED, '1);
    apb_write(ADDR_LANE_WRITES, '1);
    for (int bank = 0; bank < TILES; bank++) begin
      apb_write(ADDR_ROWS + 12'(4 * bank), '1);
      apb_write(ADDR_STALLS + 12'(4 * bank), '1);
    end
    check_all_registers();

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h01B, 12'h060, 12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], traffic.random32());
      apb_access(1'b1, unmapped[index], '1);
    end
    check_all_registers();

    // counters under traffic, with stall cycles from CTRL.ENABLE
    traffic.max_rows      = 8;
    traffic.shuffle       = 1'b1;
    traffic.issue_gap_pct = 20;
    traffic.bank_gap_pct  = 20;
    traffic.start(STYLE_SPLIT, MASKS_MIXED, 300);
    core_wait(100);
    read_in_traffic(ADDR_RETIRED);
    read_in_traffic(ADDR_LANE_WRITES);
    for (int bank = 0; bank < TILES; bank++)
      read_in_traffic(ADDR_ROWS + 12'(4 * bank));
    apb_write(ADDR_CTRL, 32'h0);
    core_wait(60);
    for (int bank = 0; bank < TILES; bank++)
      read_in_traffic(ADDR_STALLS + 12'(4 * bank));
    apb_write(ADDR_CTRL, 32'h1);
    wait_quiet();
    check_all_registers();
  endtask

  task automatic test_core_reset();
    bit [3:0] older;
    bit [3:0] younger;
    bit [3:0] tag;
    bit       older_seen;
    bit       younger_seen;
    longint   previous;
    longint   taken;
    longint   rows_before;
    row_t     row;
    start_up();

    // reset while a younger row waits in R3
    // Tile 1's row of the older load wins the select, so tile 0's row of the
    // younger load waits in R3 for exactly the cycle in which rst_n falls.
    issue_load(traffic.lane_range(0, 3), 8'd80, older);
    issue_load(traffic.lane_range(4, 7), 8'd81, younger);
    traffic.send_row(1, traffic.word_row(older, traffic.lane_range(0, 3)), 1);
    traffic.send_row(0, traffic.word_row(younger, traffic.lane_range(4, 7)), 1);
    wait_taken(0);
    wait_taken(1);
    taken = cycle;
    if (pre_accept_cycle[0] != taken || pre_accept_cycle[1] != taken)
      fail("the rows of tiles 0 and 1 were not taken at one edge");
    core_wait(1);
    core_reset_assert(1'b1);
    if (!(model.r3_valid[0] && model.r3[0].tag == younger && !model.grant_merge[0]
          && model.r3_valid[1] && model.r3[1].tag == older && model.grant_merge[1]))
      fail("rst_n fell without tile 0 holding the younger row in R3");
    repeat (3) @(posedge core_clk);
    core_reset_release();
    wait_enabled();
    issue_load(traffic.lane_range(0, 7), 8'd82, tag);
    traffic.send_row(0, traffic.word_row(tag, traffic.lane_range(0, 3)), 0);
    traffic.send_row(1, traffic.word_row(tag, traffic.lane_range(4, 7)), 0);
    wait_quiet();
    wait_core_registers();
    expect_error_bits('0, "reset with a row waiting in R3");

    // reset with rows held in R3 and R2, then a load at the first chance
    // Tile 0 holds the younger load's row in R3 and the older load's row in R2
    // while tile 1's row of the older load is granted. The older load has tag
    // 0, which the first load after the release gets again.
    core_reset_pulse(4);
    wait_enabled();
    issue_load(traffic.lane_range(0, 7), 8'd83, older);
    issue_load(traffic.lane_range(8, 15), 8'd84, younger);
    if (older != 4'd0 || younger != 4'd1)
      fail($sformatf("loads got tags %0d and %0d after a reset, expected 0 and 1", older, younger));
    traffic.send_row(1, traffic.word_row(older, traffic.lane_range(0, 3)), 1);
    traffic.send_row(0, traffic.word_row(younger, traffic.lane_range(8, 15)), 1);
    traffic.send_row(0, traffic.word_row(older, traffic.lane_range(4, 7)), 1);
    wait_taken(1);
    taken = cycle;
    if (pre_accept_cycle[0] != taken || pre_accept_cycle[1] != taken)
      fail("the first rows of tiles 0 and 1 were not taken at one edge");
    core_wait(1);
    if (pre_accept_cycle[0] != taken + 1)
      fail("the second row of tile 0 was not taken at the next edge");
    core_reset_assert(1'b1);
    if (!(model.r3_valid[0] && model.r3[0].tag == younger && !model.grant_merge[0]
          && model.r2_valid[0] && model.r2[0].tag == older
          && model.r3_valid[1] && model.r3[1].tag == older && model.grant_merge[1]))
      fail("rst_n fell without tile 0 holding the younger row in R3 and the older one in R2");

    // A load waits on ld_valid through the reset, so it is taken at the first
    // chance. It expects exactly the lanes of the row held in R2.
    previous        = traffic.allocations;
    forced_dest     = 8'd85;
    forced_dest_use = 1'b1;
    traffic.add_plan(traffic.lane_range(4, 7), STYLE_NONE);
    repeat (3) @(posedge core_clk);
    core_reset_release();
    while (traffic.allocations == previous && cycle - release_cycle < 20)
      core_wait(1);
    forced_dest_use = 1'b0;
    tag             = traffic.last_tag;
    if (traffic.allocations == previous || tag != 4'd0 || traffic.loads[0].alloc_cycle != release_cycle + 3)
      fail("the first load after the release was not taken with tag 0 at the first edge with ld_ready 1");
    rows_before = rows_count[3];
    traffic.send_row(3, traffic.word_row(tag, traffic.lane_range(4, 7)), 0);
    expect_retire_after(tag, 3, rows_before, "first load after a reset with rows in R3 and R2");
    wait_quiet();
    wait_core_registers();
    expect_error_bits('0, "reset with rows in R3 and R2");

    // ENABLE resent after even and odd numbers of control writes
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    core_reset_pulse(6);
    wait_enabled();
    check_status();
    apb_write(ADDR_CTRL, 32'h1);
    core_reset_pulse(6);
    wait_enabled();
    check_status();
    apb_write(ADDR_CTRL, 32'h0);
    core_reset_pulse(6);
    core_wait(150);
    check_status();
    apb_write(ADDR_CTRL, 32'h0);
    core_reset_pulse(6);
    core_wait(150);
    check_status();
    apb_write(ADDR_CTRL, 32'h1);
    wait_enabled();

    // mid-cycle reset while streaming, with a load and a row on every bank waiting through it
    traffic.issue_gap_pct = 0;
    traffic.bank_gap_pct  = 0;
    traffic.start(STYLE_STREAM, MASKS_FULL, 100000);
    core_wait(150);
    core_reset_assert(1'b1);
    traffic.auto_loads = 0;
    traffic.add_plan('1, STYLE_NONE);
    for (int bank = 0; bank < TILES; bank++) begin
      row = traffic.word_row(4'd0, traffic.lane_range(4 * bank, 4 * bank + 3));
      traffic.preset_rows.push_back(row);
      traffic.send_row(bank, row, 0);
    end
    core_wait(60);
    apb_access(1'b0, ADDR_RETIRED, traffic.random32());
    apb_write(ADDR_ERR, 32'h1F);
    expect_read(ADDR_CTRL, 32'h1);
    core_wait(4);
    core_reset_release();
    read_in_traffic(ADDR_RETIRED);
    wait_quiet();
    wait_enabled();
    check_all_registers();

    // an access waiting when the core enters reset ends with pslverr
    // The reset falls in the first access-phase cycle, so the request is out
    // and unanswered when the APB side sees the core go down. It is short, so
    // the fresh ENABLE copy lands on a core that is already running.
    fork
      apb_access(1'b0, ADDR_LANE_WRITES, traffic.random32());
      begin
        wait (apb_psel && apb_penable);
        core_reset_pulse(8);
      end
    join
    if (!apb_err)
      fail($sformatf("access waiting when the core entered reset ended without pslverr after %0d wait states", apb_waits));
    wait_enabled();

    // reset during a stall with rows held in R2 and R3, then their tags reused
    issue_load('1, 8'd50, older);
    issue_load('1, 8'd51, younger);
    for (int part = 0; part < 16; part++)
      traffic.send_row(1, traffic.word_row(older, traffic.lane_range(2 * part, 2 * part + 1)), 0);
    for (int part = 0; part < 8; part++)
      traffic.send_row(0, traffic.word_row(younger, traffic.lane_range(4 * part, 4 * part + 3)), 0);
    previous = backpressure_cycles;
    core_wait(12);
    if (backpressure_cycles == previous)
      fail("bank0 was not held back ahead of the reset");
    core_reset_pulse(6);
    wait_enabled();
    older_seen   = 1'b0;
    younger_seen = 1'b0;
    for (int index = 0; index < ENTRIES && !(older_seen && younger_seen); index++) begin
      issue_load(32'h0000_000F, 8'(60 + index), tag);
      older_seen   |= tag == older;
      younger_seen |= tag == younger;
      traffic.send_row(2 + index % 6, traffic.word_row(tag, 32'h0000_000F), 20);
    end
    wait_quiet();
    check_all_registers();

    // shortest resets during a stall, each round reusing the tags that the last one lost
    // Tile 0 holds the younger load's rows in R3, R2 and a full queue. Even
    // rounds release rst_n before the next edge, odd ones hold it across one.
    for (int round = 0; round < 4; round++) begin
      issue_load('1, 8'(40 + 2 * round), older);
      issue_load('1, 8'(41 + 2 * round), younger);
      if (round > 0 && (older != 4'd0 || younger != 4'd1))
        fail($sformatf("round %0d: loads got tags %0d and %0d after a short reset, expected 0 and 1", round, older, younger));
      for (int part = 0; part < 16; part++)
        traffic.send_row(1, traffic.word_row(older, traffic.lane_range(2 * part, 2 * part + 1)), 0);
      for (int part = 0; part < 8; part++)
        traffic.send_row(0, traffic.word_row(younger, traffic.lane_range(4 * part, 4 * part + 3)), 0);
      previous = backpressure_cycles;
      core_wait(12);
      if (backpressure_cycles == previous)
        fail($sformatf("round %0d: bank0 was not held back ahead of the short reset", round));
      if (round % 2 == 0)
        core_reset_glitch();
      else
        core_reset_pulse(1);
      wait_enabled();
    end
    for (int index = 0; index < 2; index++) begin
      issue_load(32'h0000_00F0, 8'(70 + index), tag);
      traffic.send_row(4 + index, traffic.word_row(tag, 32'h0000_00F0), 10);
    end
    wait_quiet();
    check_all_registers();

    // ERR and irq cleared by a core reset alone
    apb_write(ADDR_CTRL, 32'h0000_0201);
    make_error(ERR_TAG_FREE);
    check_irq(1'b1, "TAG_FREE interrupt ahead of the core reset");
    core_reset_pulse(8);
    wait_enabled();
    check_irq(1'b0, "after the core reset");
    expect_read(ADDR_CTRL, 32'h0000_0201);
    core_wait(200);
    check_all_registers();
  endtask

  task automatic test_apb_reset();
    start_up();
    traffic.max_rows      = 6;
    traffic.shuffle       = 1'b1;
    traffic.issue_gap_pct = 20;
    traffic.bank_gap_pct  = 20;
    traffic.misalign_pct  = 5;
    traffic.start(STYLE_SUBWORD, MASKS_MIXED, 100000);

    // two writes, ENABLE 1 and the ALIGN interrupt on
    apb_write(ADDR_CTRL, 32'h0000_0101);
    apb_write(ADDR_CTRL, 32'h0000_0101);
    core_wait(50);
    while (!model.err_set[ERR_ALIGN])
      core_wait(10);
    check_irq(1'b1, "ALIGN interrupt ahead of the APB reset");
    apb_reset_pulse(5, 1'b1);
    expect_read(ADDR_CTRL, 32'h1);
    check_irq(1'b0, "after the APB reset");

    // one write leaves ENABLE 0
    apb_write(ADDR_CTRL, 32'h0);
    core_wait(80);
    apb_reset_pulse(4, 1'b0);
    expect_read(ADDR_ID, ID_VALUE);
    wait_enabled();

    // two writes leave ENABLE 0
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h0);
    core_wait(60);
    apb_reset_pulse(4, 1'b0);
    expect_read(ADDR_CTRL, 32'h1);
    wait_enabled();

    // three writes leave ENABLE 1
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    core_wait(30);
    apb_reset_pulse(4, 1'b0);
    read_in_traffic(ADDR_RETIRED);
    core_wait(100);
    traffic.auto_loads = 0;
    wait_quiet();
    check_all_registers();
  endtask

  task automatic test_latency();
    bit [3:0] tag;
    int       latency;
    int       worst;
    start_up();
    latency_run = 1'b1;
    worst       = 0;
    for (int bank = 0; bank < TILES; bank++) begin
      issue_load(traffic.lane_range(4 * bank, 4 * bank + 3), 8'(70 + bank), tag);
      core_wait(10);
      traffic.send_row(bank, traffic.word_row(tag, traffic.lane_range(4 * bank, 4 * bank + 3)), 0);
      while (!(lane_valid === 1'b1 && lane_tag == tag))
        core_wait(1);
      latency = int'(cycle + 1 - pre_accept_cycle[bank]);
      if (latency > worst)
        worst = latency;
      wait_quiet();
    end
    latency_run = 1'b0;
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 5)
      fail($sformatf("latency %0d cycles over the bound of 5", worst));
  endtask

  task automatic test_shift();
    bit [3:0] tag;
    start_up();
    traffic.issue_gap_pct = 0;
    traffic.bank_gap_pct  = 0;
    traffic.start(STYLE_STREAM, MASKS_FULL, 50);
    wait_quiet();

    // clocks parked low while scan_en changes
    functional     = 1'b0;
    core_checks_on = 1'b0;
    apb_checks_on  = 1'b0;
    core_clk_run   = 1'b0;
    #(2.0 * core_period);
    flush_traffic();
    shift_watch = 1'b1;
    #5;
    test_mode = 1'b1;
    #5;

    // capture from the functional state: the closing scan_clk pulse moves no
    // flop, and each core_clk pulse takes one load
    tag = ld_tag;
    if (tag !== model.ld_tag() || ld_ready !== 1'b1)
      fail($sformatf("ld_tag %0d ld_ready %b on entering test mode, expected %0d and 1", tag, ld_ready, model.ld_tag()));
    ld_valid = 1'b1;
    ld_mask  = '0;
    ld_dest  = 8'd200;
    #5;
    scan_clk = 1'b1;
    #(0.5 * SCAN_PERIOD);
    scan_clk = 1'b0;
    #5;
    if (ld_tag !== tag)
      fail($sformatf("ld_tag moved from %0d to %0d on the scan_clk pulse before capture", tag, ld_tag));
    for (int pulse = 0; pulse < 3; pulse++) begin
      core_clk = 1'b1;
      #(0.5 * core_period);
      core_clk = 1'b0;
      #5;
      tag++;
      if (ld_tag !== tag)
        fail($sformatf("ld_tag %0d after capture pulse %0d, expected %0d", ld_tag, pulse, tag));
      ld_dest++;
    end
    ld_valid = 1'b0;

    for (int pattern = 0; pattern < 5; pattern++) begin
      scan_en = 1'b1;
      #5;
      for (int shift = 0; shift < 300; shift++) begin
        bit [39:0] fresh;
        fresh    = {8'(traffic.random32()), traffic.random32()};
        scan_clk = 1'b1;
        #(0.2 * SCAN_PERIOD);
        for (int bit_index = 0; bit_index < 32; bit_index++)
          if ((bit_index / 4) % 2 == 1)
            scan_in[bit_index] = fresh[bit_index];
        #(0.3 * SCAN_PERIOD);
        scan_clk = 1'b0;
        #(0.2 * SCAN_PERIOD);
        for (int bit_index = 0; bit_index < 40; bit_index++)
          if (bit_index >= 32 || (bit_index / 4) % 2 == 0)
            scan_in[bit_index] = fresh[bit_index];
        for (int bank = 0; bank < TILES; bank++) begin
          put_row(bank, traffic.junk_row());
          bank_valid[bank] = 1'(traffic.random32());
        end
        ld_valid = 1'(traffic.random32());
        ld_mask  = traffic.random32();
        #(0.3 * SCAN_PERIOD);
        for (int bit_index = 0; bit_index < 40; bit_index++)
          if (scan_out[bit_index] === 1'b1)
            scan_high_seen[bit_index] = 1'b1;
      end
      scan_en = 1'b0;
      #5;
      scan_clk = 1'b1;
      #(0.5 * SCAN_PERIOD);
      scan_clk = 1'b0;
      #5;
      core_clk = 1'b1;
      #(0.5 * core_period);
      core_clk = 1'b0;
      #5;
    end
    test_mode = 1'b0;
    #5;

    // A scan_out bit must stay low, as in RTL where the chains are tied off, or
    // carry shifted data, as in a stitched netlist, so that one run serves both.
    shift_watch = 1'b0;
    for (int bit_index = 0; bit_index < 40; bit_index++)
      if (scan_high_seen[bit_index] && (scan_rises[bit_index] < 2 || scan_falls[bit_index] < 2))
        fail($sformatf("scan_out[%0d] high in shift without shifting data", bit_index));

    // back to function through both resets
    bank_valid   = '0;
    ld_valid     = 1'b0;
    pre_rst_n    = 1'b0;
    core_clk_run = 1'b1;
    functional   = 1'b1;
    start_up();
    traffic.start(STYLE_STREAM, MASKS_FULL, 100);
    wait_quiet();
    check_all_registers();
  endtask

  // CLOCKS AND MONITORS
  task automatic core_clock();
    forever begin
      if (core_clk_run) begin
        #(0.5 * core_period);
        core_clk = 1'b1;
        #(0.5 * core_period);
        core_clk = 1'b0;
      end else begin
        @(core_clk_run);
      end
    end
  endtask

  task automatic apb_clock();
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(0.5 * APB_PERIOD);
      apb_clk = 1'b0;
      #(0.5 * APB_PERIOD);
    end
  endtask

  task automatic scan_monitor();
    logic [39:0] previous;
    previous = scan_out;
    forever begin
      @(scan_out);
      if (shift_watch) begin
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
          if (scan_out[bit_index] === 1'b1 && previous[bit_index] !== 1'b1)
            scan_rises[bit_index]++;
          if (scan_out[bit_index] !== 1'b1 && previous[bit_index] === 1'b1)
            scan_falls[bit_index]++;
        end
      end
      previous = scan_out;
    end
  endtask

  // ASSERTIONS
  for (genvar bank = 0; bank < TILES; bank++) begin : bank_reset_check
    assert property (@(posedge core_clk) disable iff (test_mode) !rst_n |-> !(bank_valid[bank] && bank_ready[bank]))
      else $error("bank%0d transfer while rst_n is low", bank);
  end

  assert property (@(posedge core_clk) disable iff (test_mode) !rst_n |-> !(ld_valid && ld_ready))
    else $error("load transfer while rst_n is low");

  assert property (@(posedge apb_clk) disable iff (test_mode) !apb_rst_n |-> !(apb_psel && apb_penable && apb_pready))
    else $error("APB transfer while apb_rst_n is low");

  assert property (@(posedge core_clk) disable iff (!core_checks_on || !functional || test_mode)
                   lane_valid |-> (lane_data & ~spread(lane_mask)) == '0)
    else $error("lane_data non-zero outside lane_mask");

  assert property (@(posedge core_clk) disable iff (!core_checks_on || !functional || test_mode)
                   ret_valid |-> ret_tag == ret_expect_tag)
    else $error("retire out of allocation order");

  // bank handshakes of the last five edges, oldest in bit 4
  logic [4:0] accept_history = '0;

  always @(posedge core_clk)
    accept_history <= {accept_history[3:0], (bank_valid & bank_ready) != '0};

  assert property (@(posedge core_clk) disable iff (!latency_run || !core_checks_on)
                   accept_history[4] |-> lane_valid)
    else $error("row not on lane_* within 5 cycles");

  // MAIN
  initial begin
    int seed;
    core_clk    = 1'b0;
    apb_clk     = 1'b0;
    scan_clk    = 1'b0;
    rst_n       = 1'b1;
    apb_rst_n   = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    test_rst_n  = 1'b1;
    scan_in     = '0;
    bank_valid  = '0;
    bank_signed = '0;
    for (int bank = 0; bank < TILES; bank++) begin
      bank_data[bank]        = '0;
      bank_sel[bank]         = '0;
      bank_mask[bank]        = '0;
      bank_tag[bank]         = '0;
      bank_size[bank]        = '0;
      pre_bank_fire[bank]    = 1'b0;
      pre_accept_cycle[bank] = 0;
    end
    ld_valid    = 1'b0;
    ld_mask     = '0;
    ld_dest     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      scan_rises[bit_index]     = 0;
      scan_falls[bit_index]     = 0;
      scan_high_seen[bit_index] = 1'b0;
    end

    errors         = 0;
    cycle          = 0;
    functional     = 1'b1;
    core_checks_on = 1'b0;
    apb_checks_on  = 1'b0;
    latency_run    = 1'b0;
    core_clk_run   = 1'b1;
    shift_watch    = 1'b0;
    pre_rst_n      = 1'b0;
    rst_n_fell     = 1'b0;
    pre_ld_fire    = 1'b0;
    forced_dest     = '0;
    forced_dest_use = 1'b0;
    ret_expect_tag      = '0;
    backpressure_cycles = 0;
    full_cycles         = 0;
    last_retire_cycle   = 0;
    core_up             = 1'b0;
    release_cycle       = 0;
    apb_enable          = 1'b1;
    irq_enable          = '0;
    ctrl_value          = 32'h1;
    en_on_since         = FOREVER_NS;
    en_off_until        = 0.0;
    core_fall_time      = 0.0;
    core_rise_time      = 0.0;
    apb_rise_time       = 0.0;
    irq_change_time     = 0.0;
    enable_seen_time    = -1.0;
    enable_mark         = 0.0;
    enable_latency_max  = 0.0;
    core_waits_max      = 0;
    reset_phase         = 0.5;
    depth_low           = 2;
    depth_high          = QUEUE_DEPTH_MAX;
    depth_failed        = 1'b0;
    request_pending     = 1'b0;
    err_write_open      = 1'b0;
    access_core_alive   = 1'b0;
    clear_counts();

    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + int'(test_name[index]);
    void'($value$plusargs("seed=%d", seed));
    // crossing bounds of the interface document, plus the bank_ready register
    // and the synchronizer release after a reset input rises
    enable_bound            = 8.0 * APB_PERIOD + 9.0 * core_period;
    core_reset_enable_bound = 8.0 * APB_PERIOD + 12.0 * core_period;
    apb_reset_enable_bound  = 11.0 * APB_PERIOD + 9.0 * core_period;
    irq_bound               = 4.0 * APB_PERIOD + 6.0 * core_period;
    model                   = new();
    traffic                 = new(seed);

    fork
      core_clock();
      apb_clock();
      core_loop();
      apb_monitor();
      apb_server();
      scan_monitor();
      begin
        #200000;
        $fatal(1, "BENCH FAIL [%s]: watchdog at 200 us", test_name);
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "conflicts":  test_conflicts();
      "subword":    test_subword();
      "stalls":     test_stalls();
      "errors":     test_errors();
      "apb":        test_apb();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "latency":    test_latency();
      "shift":      test_shift();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(4);
    $display("enable latency %0.1f ns at most, core register access %0d wait states at most, queue depth %0d to %0d, %0d cycles",
             enable_latency_max, core_waits_max, depth_low, depth_high, cycle);
    if (errors != 0)
      $fatal(1, "BENCH FAIL [%s]: %0d errors", test_name, errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
