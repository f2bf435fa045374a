// Self-checking testbench of the clock selectors across power-up and scan mode changes.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */

module clk_sel_tb;

  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime APB_HALF = 5ns;
  localparam realtime SCAN_HALF = 5ns;
  localparam int SHIFT_PULSES = 5;
  localparam int CAPTURE_PULSES = 1;

  logic core_clk;
  logic apb_clk;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic core_run;
  logic apb_run;

  logic scan_clk_n;
  logic core_func_en;
  logic apb_func_en;
  logic branch_scan_en;
  logic odd_clk;
  logic even_clk;
  logic apb_sel_clk;

  int errors;
  int odd_edges;
  int even_edges;
  int apb_edges;
  string phase;

  // DEVICES UNDER TEST
  assign core_func_en = ~(test_mode & scan_en);
  assign apb_func_en = ~test_mode;
  assign branch_scan_en = test_mode & scan_en;

  clk_inv u_scan_clk_inv (
    .clk_i    (scan_clk),
    .enable_i (test_mode),
    .clk_o    (scan_clk_n)
  );

  clk_sel u_odd (
    .func_clk_i (core_clk),
    .func_en_i  (core_func_en),
    .scan_clk_i (scan_clk),
    .scan_en_i  (branch_scan_en),
    .clk_o      (odd_clk)
  );

  clk_sel u_even (
    .func_clk_i (core_clk),
    .func_en_i  (core_func_en),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (branch_scan_en),
    .clk_o      (even_clk)
  );

  clk_sel u_apb (
    .func_clk_i (apb_clk),
    .func_en_i  (apb_func_en),
    .scan_clk_i (scan_clk_n),
    .scan_en_i  (branch_scan_en),
    .clk_o      (apb_sel_clk)
  );

  // FREE-RUNNING CLOCKS
  always begin
    #CORE_HALF;
    if (core_run) begin
      core_clk = ~core_clk;
    end
  end

  always begin
    #APB_HALF;
    if (apb_run) begin
      apb_clk = ~apb_clk;
    end
  end

  // EDGE COUNTERS
  // In shift the odd selector must rise with scan_clk and the even and APB
  // selectors with its falling edge.
  always @(posedge odd_clk) begin
    odd_edges++;
    if (phase == "shift" && scan_clk !== 1'b1) begin
      $error("odd selector edge away from the scan_clk rising edge at %t", $realtime);
      errors++;
    end
  end

  always @(posedge even_clk) begin
    even_edges++;
    if (phase == "shift" && scan_clk !== 1'b0) begin
      $error("even selector edge away from the scan_clk falling edge at %t", $realtime);
      errors++;
    end
  end

  always @(posedge apb_sel_clk) begin
    apb_edges++;
  end

  // HELPERS
  task automatic clear_counts();
    odd_edges = 0;
    even_edges = 0;
    apb_edges = 0;
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      #SCAN_HALF;
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
    end
    #SCAN_HALF;
  endtask

  task automatic core_pulses(input int count);
    repeat (count) begin
      #SCAN_HALF;
      core_clk = 1'b1;
      #SCAN_HALF;
      core_clk = 1'b0;
    end
    #SCAN_HALF;
  endtask

  task automatic expect_counts(input string step, input int odd, input int even, input int apb);
    if (odd_edges != odd || even_edges != even || apb_edges != apb) begin
      $error("%s: rising edges odd %0d even %0d apb %0d, expected %0d %0d %0d",
             step, odd_edges, even_edges, apb_edges, odd, even, apb);
      errors++;
    end else begin
      $display("%s: rising edges odd %0d even %0d apb %0d", step, odd_edges, even_edges, apb_edges);
    end
  endtask

  // Sample each selector in the middle of both phases of its functional
  // clock, so an output stuck high or low is caught.
  task automatic expect_follow(input int cycles);
    int mismatches;
    mismatches = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      #(CORE_HALF / 2);
      mismatches += int'(odd_clk !== 1'b1) + int'(even_clk !== 1'b1);
      @(negedge core_clk);
      #(CORE_HALF / 2);
      mismatches += int'(odd_clk !== 1'b0) + int'(even_clk !== 1'b0);
    end
    repeat (2) begin
      @(posedge apb_clk);
      #(APB_HALF / 2);
      mismatches += int'(apb_sel_clk !== 1'b1);
      @(negedge apb_clk);
      #(APB_HALF / 2);
      mismatches += int'(apb_sel_clk !== 1'b0);
    end
    if (mismatches != 0) begin
      $error("power-up: selectors do not follow their functional clocks (%0d samples wrong)", mismatches);
      errors++;
    end else begin
      $display("power-up: every selector follows its functional clock");
    end
  endtask

  // STIMULUS
  initial begin
    errors = 0;
    phase = "power-up";
    clear_counts();
    core_clk = 1'b0;
    apb_clk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_run = 1'b0;
    apb_run = 1'b0;

    // Power up with every branch latch at 1. Holding the latch open with its
    // data high loads the state, which the release leaves in place.
    force u_odd.u_func_gate.u_cell.int_fwire_clk = 1'b1;
    force u_odd.u_func_gate.u_cell.int_fwire_test = 1'b1;
    force u_odd.u_scan_gate.u_cell.int_fwire_clk = 1'b1;
    force u_odd.u_scan_gate.u_cell.int_fwire_test = 1'b1;
    force u_even.u_func_gate.u_cell.int_fwire_clk = 1'b1;
    force u_even.u_func_gate.u_cell.int_fwire_test = 1'b1;
    force u_even.u_scan_gate.u_cell.int_fwire_clk = 1'b1;
    force u_even.u_scan_gate.u_cell.int_fwire_test = 1'b1;
    force u_apb.u_func_gate.u_cell.int_fwire_clk = 1'b1;
    force u_apb.u_func_gate.u_cell.int_fwire_test = 1'b1;
    force u_apb.u_scan_gate.u_cell.int_fwire_clk = 1'b1;
    force u_apb.u_scan_gate.u_cell.int_fwire_test = 1'b1;
    #0.1ns;
    if (u_even.u_scan_gate.u_cell.int_fwire_IQ !== 1'b1 || u_apb.u_scan_gate.u_cell.int_fwire_IQ !== 1'b1) begin
      $error("power-up: branch latches were not loaded with 1");
      errors++;
    end
    release u_odd.u_func_gate.u_cell.int_fwire_clk;
    release u_odd.u_func_gate.u_cell.int_fwire_test;
    release u_odd.u_scan_gate.u_cell.int_fwire_clk;
    release u_odd.u_scan_gate.u_cell.int_fwire_test;
    release u_even.u_func_gate.u_cell.int_fwire_clk;
    release u_even.u_func_gate.u_cell.int_fwire_test;
    release u_even.u_scan_gate.u_cell.int_fwire_clk;
    release u_even.u_scan_gate.u_cell.int_fwire_test;
    release u_apb.u_func_gate.u_cell.int_fwire_clk;
    release u_apb.u_func_gate.u_cell.int_fwire_test;
    release u_apb.u_scan_gate.u_cell.int_fwire_clk;
    release u_apb.u_scan_gate.u_cell.int_fwire_test;

    // (a) functional mode right after power-up
    core_run = 1'b1;
    apb_run = 1'b1;
    @(posedge core_clk);
    expect_follow(4);

    // (b) capture configuration: the APB selector must stay quiet
    @(negedge core_clk);
    core_run = 1'b0;
    #SCAN_HALF;
    test_mode = 1'b1;
    repeat (2) @(negedge apb_clk);
    phase = "capture";
    clear_counts();
    scan_pulses(3);
    repeat (2) @(negedge apb_clk);
    expect_counts("capture with scan_clk pulses", 0, 0, 0);

    // (c) shift, closing pulse, capture, shift, with both core clocks parked
    // low whenever scan_en changes
    apb_run = 1'b0;
    #SCAN_HALF;
    apb_clk = 1'b0;
    clear_counts();

    scan_en = 1'b1;
    phase = "shift";
    scan_pulses(SHIFT_PULSES);
    expect_counts("first shift", SHIFT_PULSES, SHIFT_PULSES, SHIFT_PULSES);

    phase = "change";
    scan_en = 1'b0;
    scan_pulses(1);
    expect_counts("closing pulse", SHIFT_PULSES, SHIFT_PULSES, SHIFT_PULSES);

    phase = "capture";
    core_pulses(CAPTURE_PULSES);
    expect_counts("capture", SHIFT_PULSES + CAPTURE_PULSES, SHIFT_PULSES + CAPTURE_PULSES, SHIFT_PULSES);

    phase = "change";
    scan_en = 1'b1;
    #SCAN_HALF;
    phase = "shift";
    scan_pulses(SHIFT_PULSES);
    expect_counts("second shift", 2 * SHIFT_PULSES + CAPTURE_PULSES, 2 * SHIFT_PULSES + CAPTURE_PULSES,
                  2 * SHIFT_PULSES);

    phase = "change";
    scan_en = 1'b0;
    #SCAN_HALF;
    expect_counts("end", 2 * SHIFT_PULSES + CAPTURE_PULSES, 2 * SHIFT_PULSES + CAPTURE_PULSES,
                  2 * SHIFT_PULSES);

    // (d) capture without the closing pulse: the even selector still rests
    // high on its scan branch, so the capture pulse gives it no edge
    clear_counts();
    phase = "capture";
    core_pulses(CAPTURE_PULSES);
    expect_counts("capture without closing pulse", CAPTURE_PULSES, 0, 0);
    phase = "change";
    scan_pulses(1);
    if (even_clk !== 1'b0) begin
      $error("even selector still high after the late closing pulse");
      errors++;
    end

    if (errors == 0) begin
      $display("clk_sel_tb PASS");
      $finish;
    end else begin
      $fatal(1, "clk_sel_tb FAIL (%0d errors)", errors);
    end
  end

endmodule
