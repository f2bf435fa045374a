// Unit testbench of the APB register block and its clock-domain crossings.
`timescale 1ps/1ps

module top_regs_tb #(
  parameter int STRESS_ROUNDS = 300
);

  // CLOCKS AND BOUNDS
  // The APB period is 6 ps longer than 10 ns, so the phase between the two clocks drifts through every value.
  localparam longint CORE_HALF = 500;
  localparam longint APB_HALF = 5003;
  localparam longint CORE_PERIOD = 2 * CORE_HALF;
  localparam longint APB_PERIOD = 2 * APB_HALF;
  // The interface's bound from the last CTRL write or the release of either reset synchronizer.
  localparam longint RESET_BOUND = 8 * APB_PERIOD + 8 * CORE_PERIOD;
  localparam longint WRITE_BOUND = 8 * APB_PERIOD + 8 * CORE_PERIOD;
  localparam int WAIT_LIMIT = 40;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RETIRED = 12'h010;
  localparam logic [11:0] ADDR_LANE_WRITES = 12'h014;
  localparam logic [11:0] ADDR_ROWS = 12'h020;
  localparam logic [11:0] ADDR_STALLS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4E01;

  // DUT CONNECTIONS
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        apb_pin_n = 1'b0;
  logic [1:0]  core_stages;
  logic [1:0]  apb_stages;
  logic        core_rst_n;
  logic        apb_rst_n;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        cfg_enable;
  logic [7:0]  evt_row = 8'd0;
  logic [7:0]  evt_stall = 8'd0;
  logic [7:0]  evt_err = 8'd0;
  logic        lane_fire = 1'b0;
  logic        ret_fire = 1'b0;
  logic        err_tag_free = 1'b0;
  logic        err_lane_clash = 1'b0;
  logic        err_lane_extra = 1'b0;
  logic        err_dest_busy = 1'b0;
  logic [4:0]  inflight = 5'd0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  top_regs dut (
    .apb_clk_i      (apb_clk),
    .apb_rst_n_i    (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_clk_i     (core_clk),
    .core_rst_n_i   (core_rst_n),
    .cfg_enable     (cfg_enable),
    .evt_row        (evt_row),
    .evt_stall      (evt_stall),
    .evt_err        (evt_err),
    .lane_fire      (lane_fire),
    .ret_fire       (ret_fire),
    .err_tag_free   (err_tag_free),
    .err_lane_clash (err_lane_clash),
    .err_lane_extra (err_lane_extra),
    .err_dest_busy  (err_dest_busy),
    .inflight       (inflight),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(1370);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // RESET SYNCHRONIZERS
  always @(posedge core_clk or negedge core_pin_n) begin
    if (!core_pin_n) begin
      core_stages <= 2'b00;
    end else begin
      core_stages <= {core_stages[0], 1'b1};
    end
  end

  always @(posedge apb_clk or negedge apb_pin_n) begin
    if (!apb_pin_n) begin
      apb_stages <= 2'b00;
    end else begin
      apb_stages <= {apb_stages[0], 1'b1};
    end
  end

  assign core_rst_n = core_stages[1];
  assign apb_rst_n = apb_stages[1];

  // CHECK ACCOUNTING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // CORE TRAFFIC
  bit traffic = 1'b0;
  bit lane_every_cycle = 1'b0;

  always @(negedge core_clk) begin
    if (traffic) begin
      evt_row <= 8'($urandom);
      evt_stall <= 8'($urandom) & 8'($urandom);
      lane_fire <= lane_every_cycle | 1'($urandom);
      ret_fire <= 1'($urandom);
    end else begin
      evt_row <= 8'd0;
      evt_stall <= 8'd0;
      lane_fire <= 1'b0;
      ret_fire <= 1'b0;
    end
  end

  // COUNTER MODEL
  longint unsigned model_retired;
  longint unsigned model_lane_writes;
  longint unsigned model_rows [8];
  longint unsigned model_stalls [8];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      model_retired = 0;
      model_lane_writes = 0;
      for (int bank = 0; bank < 8; bank++) begin
        model_rows[bank] = 0;
        model_stalls[bank] = 0;
      end
    end else begin
      model_retired = model_retired + 64'(ret_fire);
      model_lane_writes = model_lane_writes + 64'(lane_fire);
      for (int bank = 0; bank < 8; bank++) begin
        model_rows[bank] = model_rows[bank] + 64'(evt_row[bank]);
        model_stalls[bank] = model_stalls[bank] + 64'(evt_stall[bank]);
      end
    end
  end

  // CTRL MODEL
  logic        expected_enable = 1'b1;
  logic [4:0]  expected_irq_enable = 5'd0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      expected_enable = 1'b1;
      expected_irq_enable = 5'd0;
    end
  end

  // ENABLE AGREEMENT MONITOR
  // After the deadline the core copy must equal the APB copy. A write still on its way when a reset
  // starts gets its full bound again from the end of that reset.
  longint deadline = 0;
  longint write_due = 0;
  longint reset_start = 0;
  longint event_time = 0;
  bit     event_is_reset = 1'b0;
  bit     mismatch_open = 1'b0;
  longint worst_after_reset = 0;
  longint worst_after_write = 0;
  bit     monitor_on = 1'b1;
  int     worst_waits = 0;

  task automatic note_write();
    write_due = $time + WRITE_BOUND;
    if (write_due > deadline) begin
      deadline = write_due;
    end
    event_time = $time;
    event_is_reset = 1'b0;
  endtask

  task automatic note_reset_end();
    if ($time + RESET_BOUND > deadline) begin
      deadline = $time + RESET_BOUND;
    end
    event_time = $time;
    event_is_reset = 1'b1;
    if (write_due > reset_start) begin
      if ($time + WRITE_BOUND > deadline) begin
        deadline = $time + WRITE_BOUND;
      end
      event_is_reset = 1'b0;
    end
  endtask

  always @(negedge core_rst_n) begin
    reset_start = $time;
  end

  always @(negedge apb_rst_n) begin
    reset_start = $time;
  end

  always @(posedge core_rst_n) begin
    note_reset_end();
  end

  always @(posedge apb_rst_n) begin
    note_reset_end();
  end

  always @(negedge core_clk) begin
    if (monitor_on && core_rst_n && apb_rst_n && !test_mode) begin
      if (cfg_enable !== expected_enable) begin
        if (!mismatch_open) begin
          mismatch_open = 1'b1;
        end
        if ($time > deadline) begin
          check(1'b0, $sformatf("core copy of ENABLE is %b, APB copy %b, deadline passed by %0d ps",
                                cfg_enable, expected_enable, $time - deadline));
          deadline = $time + WRITE_BOUND;
        end
      end else if (mismatch_open) begin
        mismatch_open = 1'b0;
        if (event_is_reset && ($time - event_time > worst_after_reset)) begin
          worst_after_reset = $time - event_time;
        end
        if (!event_is_reset && ($time - event_time > worst_after_write)) begin
          worst_after_write = $time - event_time;
        end
      end
    end
  end

  // RESET BEHAVIOUR AND UNKNOWN OUTPUTS
  logic core_reset_edge = 1'b0;
  logic apb_reset_edge = 1'b0;

  always @(posedge core_clk) begin
    core_reset_edge <= !core_rst_n;
  end

  always @(posedge apb_clk) begin
    apb_reset_edge <= !apb_rst_n;
  end

  always @(negedge core_clk) begin
    if (core_reset_edge && cfg_enable !== 1'b0) begin
      check(1'b0, "core copy of ENABLE not 0 in core reset");
    end
    if (core_rst_n && $isunknown(cfg_enable)) begin
      check(1'b0, "core copy of ENABLE unknown");
    end
  end

  always @(negedge apb_clk) begin
    #1;
    if (!apb_rst_n && apb_pready !== 1'b0) begin
      check(1'b0, "pready not 0 in APB reset");
    end
    if (apb_reset_edge && irq !== 1'b0) begin
      check(1'b0, "irq not 0 in APB reset");
    end
    if (apb_rst_n && ($isunknown(apb_pready) || $isunknown(irq))) begin
      check(1'b0, "pready or irq unknown");
    end
    if (apb_rst_n && apb_psel && apb_penable && apb_pready && ($isunknown(apb_pslverr) || $isunknown(apb_prdata))) begin
      check(1'b0, "response unknown");
    end
  end

  // SET AGAINST CLEAR
  // Every W1C of ERR is checked in the core cycle that applies it, where a set must win.
  logic [4:0] err_before;
  logic [4:0] set_before;
  logic [4:0] clear_before;
  bit         clear_applied = 1'b0;

  always @(negedge core_clk) begin
    if (clear_applied) begin
      check(dut.err === ((err_before & ~clear_before) | set_before),
            $sformatf("ERR 0x%02h after clearing 0x%02h from 0x%02h with 0x%02h set", dut.err, clear_before,
                      err_before, set_before));
    end
    clear_applied = core_rst_n && (dut.err_clear !== 5'd0);
    err_before = dut.err;
    set_before = dut.err_event;
    clear_before = dut.err_clear;
  end

  // APB MASTER
  // Inputs change on the falling edge and pready is sampled 1 ps later, so every transfer is free of
  // races with the rising edge that completes it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= WAIT_LIMIT) begin
      @(negedge apb_clk);
      #1;
      waits++;
    end
    check(waits <= WAIT_LIMIT, $sformatf("transfer to 0x%03h hung", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!error && waits > worst_waits) begin
      worst_waits = waits;
    end
    @(posedge apb_clk);
    if (write && address[11:2] == ADDR_CTRL[11:2] && apb_rst_n) begin
      expected_enable = data[0];
      expected_irq_enable = data[12:8];
      note_write();
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected,
                                input string name);
    logic [31:0] value;
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'd0, value, error, waits);
    check(!error && value === expected,
          $sformatf("%s read 0x%08h pslverr %b, expected 0x%08h", name, value, error, expected));
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data,
                                 input bit expected_error, input string name);
    logic [31:0] value;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, value, error, waits);
    check(error === expected_error,
          $sformatf("%s write pslverr %b, expected %b", name, error, expected_error));
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    bit error;
    int waits;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 20) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, value, error, waits);
      tries++;
    end
    check(!error, "core registers never became reachable");
  endtask

  // COUNTER READBACK
  task automatic check_counters(input string phase);
    apb_read_check(ADDR_RETIRED, 32'(model_retired), {phase, " RETIRED"});
    apb_read_check(ADDR_LANE_WRITES, 32'(model_lane_writes), {phase, " LANE_WRITES"});
    for (int bank = 0; bank < 8; bank++) begin
      apb_read_check(ADDR_ROWS + 12'(4 * bank), 32'(model_rows[bank]), $sformatf("%s ROWS[%0d]", phase, bank));
      apb_read_check(ADDR_STALLS + 12'(4 * bank), 32'(model_stalls[bank]), $sformatf("%s STALLS[%0d]", phase, bank));
    end
  endtask

  // ERROR PULSES
  task automatic pulse_error(input int bit_index);
    @(negedge core_clk);
    case (bit_index)
      0: evt_err = 8'(1 << ($urandom % 8));
      1: err_tag_free = 1'b1;
      2: err_lane_clash = 1'b1;
      3: err_lane_extra = 1'b1;
      default: err_dest_busy = 1'b1;
    endcase
    @(negedge core_clk);
    evt_err = 8'd0;
    err_tag_free = 1'b0;
    err_lane_clash = 1'b0;
    err_lane_extra = 1'b0;
    err_dest_busy = 1'b0;
  endtask

  // RESETS OF ONE DOMAIN
  task automatic core_reset_pulse(input longint length);
    core_pin_n = 1'b0;
    #(length);
    core_pin_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input longint length);
    apb_pin_n = 1'b0;
    #(length);
    apb_pin_n = 1'b1;
  endtask

  task automatic write_enable_sequence(input int writes, input bit final_value);
    for (int index = 0; index < writes; index++) begin
      apb_write_check(ADDR_CTRL, 32'(final_value ^ 1'((writes - 1 - index) & 1)), 1'b0, "CTRL");
    end
    wait_apb(10);
    check(cfg_enable === final_value, $sformatf("core copy %b after %0d writes ending in %b", cfg_enable, writes, final_value));
  endtask

  // The first transfer starts in the first APB cycle after the core reset ends. It may be refused
  // because the core is not yet seen alive, but it must complete and never return stale data.
  task automatic resend_after_core_reset(input int writes, input bit final_value);
    logic [31:0] value;
    bit error;
    int waits;
    longint count_start;
    longint count_end;
    write_enable_sequence(writes, final_value);
    #($urandom_range(0, 9999));
    core_reset_pulse(longint'($urandom_range(300, 40000)));
    @(posedge core_rst_n);
    count_start = longint'(model_retired);
    apb_transfer(1'b0, ADDR_RETIRED, 32'd0, value, error, waits);
    count_end = longint'(model_retired);
    check(error ? value === 32'd0 : longint'(value) >= count_start && longint'(value) <= count_end,
          $sformatf("first access after core reset: data 0x%08h pslverr %b, count %0d..%0d", value, error,
                    count_start, count_end));
    wait_core_ready();
    wait_apb(8);
    check(cfg_enable === final_value,
          $sformatf("core reset after %0d writes: core copy %b, APB copy %b", writes, cfg_enable, final_value));
    apb_read_check(ADDR_CTRL, 32'(final_value), "CTRL after core reset");
    apb_read_check(ADDR_STATUS, {23'd0, final_value, 3'd0, inflight}, "STATUS after core reset");
  endtask

  // The first transfer starts in the first APB cycle after the APB reset ends, and CTRL is back at 1.
  task automatic resend_after_apb_reset(input int writes, input bit final_value);
    logic [31:0] value;
    bit error;
    int waits;
    write_enable_sequence(writes, final_value);
    #($urandom_range(0, 9999));
    apb_reset_pulse(longint'($urandom_range(300, 40000)));
    @(posedge apb_rst_n);
    apb_transfer(1'b0, ADDR_CTRL, 32'd0, value, error, waits);
    check(!error && waits == 0 && value === 32'h1,
          $sformatf("first access after APB reset: CTRL 0x%08h pslverr %b waits %0d", value, error, waits));
    wait_apb(8);
    check(cfg_enable === 1'b1,
          $sformatf("APB reset after %0d writes ending in %b: core copy %b", writes, final_value, cfg_enable));
    apb_read_check(ADDR_STATUS, {23'd0, 1'b1, 3'd0, inflight}, "STATUS after APB reset");
  endtask

  // A CTRL write during a core reset must be the value that the core takes after the release, whatever
  // send was out when the reset came. kind 0: the APB domain leaves reset first and its first send is
  // out; kind 1: a configuring send starts while the core is in reset; kind 2: the send of a CTRL write
  // is out but not taken when the reset comes. CTRL is written 0 during the reset, the release comes
  // well past that write's bound, and the core copy must stay 0 from the release on.
  bit stay_disabled = 1'b0;

  always @(negedge core_clk) begin
    if (stay_disabled && cfg_enable !== 1'b0) begin
      check(1'b0, "core copy of ENABLE is 1 after a core reset during which CTRL was written 0");
      stay_disabled = 1'b0;
    end
  end

  task automatic no_stale_enable_after_core_reset(input int kind);
    case (kind)
      0: begin
        core_pin_n = 1'b0;
        apb_pin_n = 1'b0;
        wait_apb(4);
        apb_pin_n = 1'b1;
        @(posedge apb_rst_n);
        wait_apb($urandom_range(3, 30));
      end
      1: begin
        apb_write_check(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
        wait_apb(12);
        core_pin_n = 1'b0;
        wait_apb($urandom_range(5, 30));
      end
      default: begin
        apb_write_check(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
        wait_apb(12);
        // The transfer returns just after its completing edge; the send starts at the next APB edge.
        apb_write_check(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
        #($urandom_range(1000, 8000));
        core_pin_n = 1'b0;
        wait_apb($urandom_range(2, 10));
      end
    endcase
    apb_write_check(ADDR_CTRL, 32'h0, 1'b0, "CTRL during core reset");
    #($urandom_range(100000, 400000));
    stay_disabled = 1'b1;
    core_pin_n = 1'b1;
    wait_core_ready();
    wait_apb(20);
    stay_disabled = 1'b0;
    check(cfg_enable === 1'b0,
          $sformatf("case %0d: core copy %b after CTRL was written 0 during the core reset", kind, cfg_enable));
    apb_read_check(ADDR_STATUS, {23'd0, 1'b0, 3'd0, inflight}, "STATUS after CTRL written 0 in core reset");
    apb_write_check(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    wait_apb(10);
    check(cfg_enable === 1'b1, $sformatf("case %0d: core copy did not follow ENABLE 1", kind));
  endtask

  // SEQUENCE
  logic [31:0] value;
  bit          error;
  int          waits;
  longint      count_start;
  longint      count_end;
  int          cycles;

  initial begin
    // power-up with both domains in reset
    #(40000);
    core_pin_n = 1'b1;
    apb_pin_n = 1'b1;
    wait_core_ready();
    check(cfg_enable === 1'b1, "core copy of ENABLE not 1 after power-up");

    // identification and control
    apb_transfer(1'b0, ADDR_ID, 32'd0, value, error, waits);
    check(value === ID_VALUE && !error && waits == 0, $sformatf("ID 0x%08h pslverr %b waits %0d", value, error, waits));
    apb_transfer(1'b0, ADDR_ID | 12'h003, 32'd0, value, error, waits);
    check(value === ID_VALUE && !error, "ID with byte address bits set");
    apb_transfer(1'b0, ADDR_CTRL, 32'd0, value, error, waits);
    check(value === 32'h1 && !error && waits == 0, $sformatf("CTRL reset value 0x%08h waits %0d", value, waits));
    apb_transfer(1'b1, ADDR_CTRL, 32'hFFFF_FFFF, value, error, waits);
    check(!error && waits == 0, "CTRL write waited or failed");
    apb_read_check(ADDR_CTRL, 32'h0000_1F01, "CTRL all ones");
    apb_write_check(ADDR_CTRL, 32'h0000_0A00, 1'b0, "CTRL");
    apb_read_check(ADDR_CTRL, 32'h0000_0A00, "CTRL 0x0A00");
    wait_apb(10);
    check(cfg_enable === 1'b0, "core copy did not follow ENABLE 0");
    apb_write_check(ADDR_CTRL, 32'h0000_0001, 1'b0, "CTRL");
    wait_apb(10);
    check(cfg_enable === 1'b1, "core copy did not follow ENABLE 1");

    // read-only and unmapped addresses
    apb_write_check(ADDR_ID, 32'h1234_5678, 1'b0, "ID");
    apb_read_check(ADDR_ID, ID_VALUE, "ID after write");
    foreach (model_rows[bank]) begin
      apb_write_check(ADDR_ROWS + 12'(4 * bank), 32'hFFFF_FFFF, 1'b0, "ROWS");
    end
    apb_write_check(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS");
    apb_write_check(ADDR_RETIRED, 32'hFFFF_FFFF, 1'b0, "RETIRED");
    apb_write_check(ADDR_LANE_WRITES, 32'hFFFF_FFFF, 1'b0, "LANE_WRITES");
    check_counters("after writes to read-only");
    begin
      logic [11:0] unmapped [7];
      unmapped[0] = 12'h018;
      unmapped[1] = 12'h01C;
      unmapped[2] = 12'h060;
      unmapped[3] = 12'h07C;
      unmapped[4] = 12'h080;
      unmapped[5] = 12'h404;
      unmapped[6] = 12'hFFC;
      foreach (unmapped[index]) begin
        apb_transfer(1'b0, unmapped[index], 32'd0, value, error, waits);
        check(error && value === 32'd0 && waits == 0,
              $sformatf("unmapped read 0x%03h: data 0x%08h pslverr %b waits %0d", unmapped[index], value, error, waits));
        apb_transfer(1'b1, unmapped[index], 32'h0000_0000, value, error, waits);
        check(error && waits == 0, $sformatf("unmapped write 0x%03h: pslverr %b", unmapped[index], error));
      end
    end
    apb_read_check(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");

    // counters
    traffic = 1'b1;
    wait_core(3000);
    traffic = 1'b0;
    wait_core(4);
    check_counters("after traffic");

    // coherent reads while counting
    // The count is taken by the core within one APB cycle of the request, never at the response.
    lane_every_cycle = 1'b1;
    traffic = 1'b1;
    wait_core(100);
    for (int round = 0; round < 8; round++) begin
      count_start = longint'(model_lane_writes);
      fork
        apb_transfer(1'b0, ADDR_LANE_WRITES, 32'd0, value, error, waits);
        begin
          @(posedge apb_penable);
          #(APB_HALF + APB_PERIOD);
          count_end = longint'(model_lane_writes);
        end
      join
      check(!error && longint'(value) >= count_start && longint'(value) <= count_end,
            $sformatf("LANE_WRITES 0x%08h outside %0d..%0d", value, count_start, count_end));
    end
    traffic = 1'b0;
    lane_every_cycle = 1'b0;
    wait_core(4);

    // status
    inflight = 5'd16;
    apb_read_check(ADDR_STATUS, 32'h0000_0110, "STATUS 16 in flight");
    inflight = 5'd3;
    apb_write_check(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    wait_apb(10);
    apb_read_check(ADDR_STATUS, 32'h0000_0003, "STATUS disabled");
    apb_write_check(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    wait_apb(10);

    // sticky errors
    apb_read_check(ADDR_ERR, 32'h0, "ERR clear");
    for (int index = 0; index < 5; index++) begin
      pulse_error(index);
      wait_core(3);
      apb_read_check(ADDR_ERR, 32'((1 << (index + 1)) - 1), $sformatf("ERR after bit %0d", index));
    end
    apb_write_check(ADDR_ERR, 32'h05, 1'b0, "ERR");
    apb_read_check(ADDR_ERR, 32'h1A, "ERR after clearing 0x05");
    @(negedge core_clk);
    err_lane_clash = 1'b1;
    apb_write_check(ADDR_ERR, 32'h1F, 1'b0, "ERR");
    @(negedge core_clk);
    err_lane_clash = 1'b0;
    apb_read_check(ADDR_ERR, 32'h04, "ERR set while clearing");
    apb_write_check(ADDR_ERR, 32'h1F, 1'b0, "ERR");
    apb_read_check(ADDR_ERR, 32'h00, "ERR after clearing all");

    // interrupt
    pulse_error(3);
    wait_apb(5);
    check(irq === 1'b0, "irq without IRQ_EN");
    apb_write_check(ADDR_CTRL, 32'h0000_1701, 1'b0, "CTRL");
    wait_apb(5);
    check(irq === 1'b0, "irq with bit 3 masked");
    apb_write_check(ADDR_CTRL, 32'h0000_0801, 1'b0, "CTRL");
    cycles = 0;
    while (irq !== 1'b1 && cycles < 5) begin
      wait_apb(1);
      cycles++;
    end
    check(irq === 1'b1, "irq did not rise for LANE_EXTRA");
    apb_write_check(ADDR_ERR, 32'h08, 1'b0, "ERR");
    cycles = 0;
    while (irq !== 1'b0 && cycles < 5) begin
      wait_apb(1);
      cycles++;
    end
    check(irq === 1'b0, "irq did not fall after clearing");
    for (int index = 0; index < 5; index++) begin
      apb_write_check(ADDR_CTRL, 32'h1 | 32'(1 << (8 + index)), 1'b0, "CTRL");
      pulse_error(index);
      cycles = 0;
      while (irq !== 1'b1 && cycles < 5) begin
        wait_apb(1);
        cycles++;
      end
      check(irq === 1'b1, $sformatf("irq did not rise for ERR bit %0d", index));
      apb_write_check(ADDR_ERR, 32'h1F, 1'b0, "ERR");
      wait_apb(4);
      check(irq === 1'b0, $sformatf("irq stuck after clearing bit %0d", index));
    end
    apb_write_check(ADDR_CTRL, 32'h1, 1'b0, "CTRL");

    // core access while the core is in reset
    core_pin_n = 1'b0;
    wait_apb(4);
    apb_transfer(1'b0, ADDR_RETIRED, 32'd0, value, error, waits);
    check(error && value === 32'd0 && waits == 0,
          $sformatf("read during core reset: data 0x%08h pslverr %b waits %0d", value, error, waits));
    apb_transfer(1'b1, ADDR_ERR, 32'h1F, value, error, waits);
    check(error && waits == 0, "write during core reset not refused at once");
    apb_read_check(ADDR_ID, ID_VALUE, "ID during core reset");
    apb_read_check(ADDR_CTRL, 32'h1, "CTRL during core reset");
    core_pin_n = 1'b1;
    wait_core_ready();

    // core entering reset while an access waits, held and short
    for (int round = 0; round < 2; round++) begin
      fork
        apb_transfer(1'b0, ADDR_RETIRED, 32'd0, value, error, waits);
        begin
          @(posedge apb_penable);
          #(APB_HALF - 200);
          core_reset_pulse(round == 0 ? 60000 : 700);
        end
      join
      check(error && value === 32'd0 && waits >= 1,
            $sformatf("access cut by core reset %0d: data 0x%08h pslverr %b waits %0d", round, value, error, waits));
      wait_core_ready();
    end

    // ENABLE resend after a reset of one domain, even and odd write counts
    traffic = 1'b1;
    resend_after_core_reset(2, 1'b1);
    resend_after_core_reset(3, 1'b1);
    resend_after_core_reset(2, 1'b0);
    resend_after_core_reset(1, 1'b0);
    resend_after_apb_reset(2, 1'b0);
    resend_after_apb_reset(3, 1'b0);
    resend_after_apb_reset(2, 1'b1);
    resend_after_apb_reset(1, 1'b1);
    traffic = 1'b0;
    wait_core(4);
    check_counters("after resets of one domain");

    // CTRL written 0 during a core reset, with each kind of send out
    for (int round = 0; round < 4; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        no_stale_enable_after_core_reset(kind);
      end
    end

    // test mode holds the request idle
    test_mode = 1'b1;
    apb_write_check(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    wait_apb(20);
    check(cfg_enable === 1'b1, "core took ENABLE in test mode");
    test_mode = 1'b0;
    note_write();
    wait_apb(10);
    check(cfg_enable === 1'b0, "core copy did not follow after test mode");
    apb_write_check(ADDR_CTRL, 32'h1, 1'b0, "CTRL");

    // random resets, writes and accesses
    traffic = 1'b1;
    for (int round = 0; round < STRESS_ROUNDS; round++) begin
      case ($urandom % 6)
        0: begin
          apb_transfer(1'b1, ADDR_CTRL, 32'($urandom) & 32'h0000_0001, value, error, waits);
        end
        1: begin
          fork
            apb_transfer(1'b0, ADDR_ROWS + 12'(4 * ($urandom % 8)), 32'd0, value, error, waits);
            begin
              #($urandom_range(0, 60000));
              core_reset_pulse(longint'($urandom_range(300, 30000)));
            end
          join
        end
        2: begin
          fork
            apb_transfer(1'b1, ADDR_CTRL, 32'($urandom) & 32'h0000_0001, value, error, waits);
            begin
              #($urandom_range(0, 30000));
              core_reset_pulse(longint'($urandom_range(300, 30000)));
            end
          join
        end
        3: begin
          apb_transfer(1'b1, ADDR_CTRL, 32'($urandom) & 32'h0000_0001, value, error, waits);
          #($urandom_range(0, 20000));
          apb_reset_pulse(longint'($urandom_range(300, 30000)));
        end
        4: begin
          apb_transfer(1'b0, ADDR_STATUS, 32'd0, value, error, waits);
          check(error ? value === 32'd0 : value[4:0] === inflight,
                $sformatf("STATUS 0x%08h pslverr %b", value, error));
        end
        default: begin
          wait_core($urandom_range(1, 200));
        end
      endcase
    end
    traffic = 1'b0;
    wait_apb(20);
    wait_core_ready();
    check_counters("after random resets");

    // wrap-up
    $display("FIGURE enable_after_reset_ns %0d.%03d (bound %0d.%03d)", worst_after_reset / 1000, worst_after_reset % 1000,
             RESET_BOUND / 1000, RESET_BOUND % 1000);
    $display("FIGURE enable_after_write_ns %0d.%03d (bound %0d.%03d)", worst_after_write / 1000, worst_after_write % 1000,
             WRITE_BOUND / 1000, WRITE_BOUND % 1000);
    $display("FIGURE core_access_waits %0d", worst_waits);
    $display("top_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "top_regs_tb failed");
    end
  end

  initial begin
    #(40_000_000 + longint'(STRESS_ROUNDS) * 300_000);
    $display("top_regs_tb: %0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $fatal(1, "top_regs_tb timed out");
  end

endmodule
