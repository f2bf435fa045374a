// Self-checking testbench of one return tile against a row-by-row reference.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */

module tile_tb;

  parameter int QUEUE_DEPTH = 3;
  parameter int SEED = 1;

  localparam realtime HALF = 0.5ns;
  localparam int RANDOM_CYCLES = 4000;

  logic          clk;
  logic          rst_n;
  logic          cfg_enable;
  logic          bank_valid;
  logic          bank_ready;
  logic [255:0]  bank_data;
  logic [159:0]  bank_sel;
  logic [31:0]   bank_mask;
  logic [3:0]    bank_tag;
  logic [1:0]    bank_size;
  logic          bank_signed;
  logic          vec_valid;
  logic          vec_ready;
  logic [1023:0] vec_data;
  logic [31:0]   vec_mask;
  logic [3:0]    vec_tag;
  logic          vec_next_valid;
  logic [3:0]    vec_next_tag;
  logic          evt_row;
  logic          evt_stall;
  logic          evt_err;
  logic          test_mode;
  logic          scan_en;
  logic          test_rst_n;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;

  // Rows accepted and not yet taken from the output register, oldest first
  logic [1023:0] expect_data [$];
  logic [31:0]   expect_mask [$];
  logic [3:0]    expect_tag  [$];
  logic          expect_err  [$];

  int errors;
  int rows_in;
  int rows_out;
  int err_rows;
  int stall_cycles;
  int accept_edge;
  int cycle;
  integer seed;
  bit drop_outstanding;

  // DEVICE UNDER TEST
  lrn_tile #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .bank_valid     (bank_valid),
    .bank_ready     (bank_ready),
    .bank_data      (bank_data),
    .bank_sel       (bank_sel),
    .bank_mask      (bank_mask),
    .bank_tag       (bank_tag),
    .bank_size      (bank_size),
    .bank_signed    (bank_signed),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .vec_mask       (vec_mask),
    .vec_tag        (vec_tag),
    .vec_next_valid (vec_next_valid),
    .vec_next_tag   (vec_next_tag),
    .evt_row        (evt_row),
    .evt_stall      (evt_stall),
    .evt_err        (evt_err),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_rst_n     (test_rst_n),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESET REFERENCE
  logic sync_stage1;
  logic sync_stage2;
  logic core_rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign core_rst_n = test_mode ? test_rst_n : sync_stage2;

  // REFERENCE
  // Byte i of a lane's result is byte (i + offset) mod 4 of its word.
  function automatic logic [1023:0] reference_data(input logic [255:0] data, input logic [159:0] sel,
                                                   input logic [31:0] mask, input logic [1:0] size,
                                                   input logic sign);
    logic [1023:0] result;
    result = '0;
    for (int lane = 0; lane < 32; lane++) begin
      logic [31:0] word;
      logic [31:0] value;
      int          word_index;
      int          offset;
      word_index = int'(sel[5*lane+2 +: 3]);
      offset = int'(sel[5*lane +: 2]);
      word = data[32*word_index +: 32];
      for (int i = 0; i < 4; i++) begin
        value[8*i +: 8] = word[8*((i + offset) % 4) +: 8];
      end
      if (size == 2'd0) begin
        value[31:8] = (sign && value[7]) ? 24'hFFFFFF : 24'h0;
      end else if (size == 2'd1) begin
        value[31:16] = (sign && value[15]) ? 16'hFFFF : 16'h0;
      end
      if (mask[lane]) begin
        result[32*lane +: 32] = value;
      end
    end
    return result;
  endfunction

  function automatic logic reference_err(input logic [159:0] sel, input logic [31:0] mask, input logic [1:0] size);
    logic err;
    err = (size == 2'd3);
    for (int lane = 0; lane < 32; lane++) begin
      if (mask[lane] && size == 2'd1 && sel[5*lane] == 1'b1) begin
        err = 1'b1;
      end
      if (mask[lane] && size == 2'd2 && sel[5*lane +: 2] != 2'd0) begin
        err = 1'b1;
      end
    end
    return err;
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #HALF;
      clk = ~clk;
    end
  end

  // STIMULUS HELPERS
  task automatic new_row();
    int kind;
    for (int i = 0; i < 8; i++) begin
      bank_data[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 5; i++) begin
      bank_sel[32*i +: 32] = $urandom;
    end
    kind = $urandom_range(0, 9);
    bank_mask = (kind == 0) ? 32'hFFFFFFFF : (kind == 1) ? 32'h0 : $urandom;
    bank_tag = 4'($urandom);
    bank_size = 2'($urandom);
    bank_signed = 1'($urandom);
    // mostly well aligned rows, so that evt_err stays meaningful
    if ($urandom_range(0, 3) != 0) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (bank_size == 2'd1) begin
          bank_sel[5*lane] = 1'b0;
        end else if (bank_size == 2'd2) begin
          bank_sel[5*lane +: 2] = 2'd0;
        end
      end
      if (bank_size == 2'd3) begin
        bank_size = 2'd0;
      end
    end
  endtask

  // Inputs change half a cycle after the rising edge.
  task automatic drive(input bit want_row, input bit ready);
    @(negedge clk);
    if (!(bank_valid && !drop_outstanding) || !want_row) begin
      drop_outstanding = 1'b0;
      if (want_row) begin
        new_row();
      end
      bank_valid = want_row;
    end
    vec_ready = ready;
  endtask

  // CHECKS AT EACH EDGE
  always @(posedge clk) begin
    logic push;
    logic pop;
    logic load;
    logic load_row;
    logic stall;
    logic in_reset;
    logic enabled;

    cycle++;
    enabled = cfg_enable;
    push = bank_valid & bank_ready;
    pop = vec_valid & vec_ready;
    load = ~vec_valid | vec_ready;
    load_row = load & vec_next_valid;
    stall = bank_valid & ~bank_ready & core_rst_n;
    in_reset = ~core_rst_n;
    if (stall) begin
      stall_cycles++;
    end

    if (pop) begin
      rows_out++;
      void'(expect_data.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_tag.pop_front());
      void'(expect_err.pop_front());
    end
    if (push) begin
      rows_in++;
      accept_edge = cycle;
      expect_data.push_back(reference_data(bank_data, bank_sel, bank_mask, bank_size, bank_signed));
      expect_mask.push_back(bank_mask);
      expect_tag.push_back(bank_tag);
      expect_err.push_back(reference_err(bank_sel, bank_mask, bank_size));
      drop_outstanding = 1'b1;
    end

    #0.1ns;
    if (in_reset) begin
      expect_data.delete();
      expect_mask.delete();
      expect_tag.delete();
      expect_err.delete();
      if (vec_valid !== 1'b0 || vec_next_valid !== 1'b0 || bank_ready !== 1'b0) begin
        $error("cycle %0d: valid bits or bank_ready not cleared in reset", cycle);
        errors++;
      end
    end else begin
      if (evt_row !== push) begin
        $error("cycle %0d: evt_row %b after push %b", cycle, evt_row, push);
        errors++;
      end
      if (evt_stall !== stall) begin
        $error("cycle %0d: evt_stall %b after stall %b", cycle, evt_stall, stall);
        errors++;
      end
      if (evt_err !== (load_row && expect_err.size() > 0 && expect_err[0])) begin
        $error("cycle %0d: evt_err %b, row loaded %b", cycle, evt_err, load_row);
        errors++;
      end
      if (expect_data.size() > QUEUE_DEPTH + 2) begin
        $error("cycle %0d: %0d rows held, more than the queue and two stages", cycle, expect_data.size());
        errors++;
      end
      if (vec_valid === 1'b1) begin
        if (expect_data.size() == 0) begin
          $error("cycle %0d: vec_valid with no row outstanding", cycle);
          errors++;
        end else if (vec_data !== expect_data[0] || vec_mask !== expect_mask[0] || vec_tag !== expect_tag[0]) begin
          $error("cycle %0d: row with tag %0h differs from the reference", cycle, expect_tag[0]);
          errors++;
        end
      end else if (vec_valid !== 1'b0) begin
        $error("cycle %0d: vec_valid unknown", cycle);
        errors++;
      end
      if (vec_next_valid !== 1'b0 && vec_next_valid !== 1'b1) begin
        $error("cycle %0d: vec_next_valid unknown", cycle);
        errors++;
      end else if (vec_next_valid === 1'b1) begin
        if (expect_tag.size() < (vec_valid ? 2 : 1) || vec_next_tag !== expect_tag[vec_valid ? 1 : 0]) begin
          $error("cycle %0d: vec_next_tag does not name the next row", cycle);
          errors++;
        end
      end
      if (!enabled && bank_ready !== 1'b0) begin
        $error("cycle %0d: bank_ready high after an edge with cfg_enable low", cycle);
        errors++;
      end
      if (scan_out !== 4'b0000) begin
        $error("cycle %0d: scan_out not tied low", cycle);
        errors++;
      end
      if (bank_ready !== 1'b0 && bank_ready !== 1'b1) begin
        $error("cycle %0d: bank_ready unknown", cycle);
        errors++;
      end
    end
    if (evt_err === 1'b1) begin
      err_rows++;
    end
  end

  // SEQUENCE
  initial begin
    int start;
    int accepted;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    errors = 0;
    rows_in = 0;
    rows_out = 0;
    err_rows = 0;
    stall_cycles = 0;
    cycle = 0;
    drop_outstanding = 1'b0;
    rst_n = 1'b0;
    cfg_enable = 1'b1;
    bank_valid = 1'b0;
    bank_data = '0;
    bank_sel = '0;
    bank_mask = '0;
    bank_tag = '0;
    bank_size = '0;
    bank_signed = 1'b0;
    vec_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_rst_n = 1'b1;
    scan_in = '0;

    // reset and first ready
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    wait (bank_ready === 1'b1);
    $display("bank_ready rises %0d edges after reset release", cycle - start);

    // latency of a lone row
    drive(1'b1, 1'b1);
    drive(1'b0, 1'b1);
    wait (vec_next_valid === 1'b1);
    if (cycle != accept_edge + 1) begin
      $error("row reached the rotator %0d edges after acceptance, expected 1", cycle - accept_edge);
      errors++;
    end
    wait (vec_valid === 1'b1);
    if (cycle != accept_edge + 2) begin
      $error("row reached the output register %0d edges after acceptance, expected 2", cycle - accept_edge);
      errors++;
    end
    repeat (3) drive(1'b0, 1'b1);

    // full rate with the output always taken
    accepted = rows_in;
    repeat (64) drive(1'b1, 1'b1);
    drive(1'b0, 1'b1);
    if (rows_in - accepted != 64) begin
      $error("stream: %0d rows accepted in 64 cycles", rows_in - accepted);
      errors++;
    end
    repeat (4) drive(1'b0, 1'b1);

    // fill under a stall
    accepted = rows_in;
    repeat (QUEUE_DEPTH + 8) drive(1'b1, 1'b0);
    if (rows_in - accepted != QUEUE_DEPTH + 2) begin
      $error("stall: %0d rows accepted, expected %0d", rows_in - accepted, QUEUE_DEPTH + 2);
      errors++;
    end
    repeat (QUEUE_DEPTH + 4) drive(1'b0, 1'b1);

    // random traffic, with the enable dropped now and then
    repeat (RANDOM_CYCLES) begin
      drive($urandom_range(0, 9) < 7, $urandom_range(0, 9) < 5);
      if ($urandom_range(0, 199) == 0) begin
        cfg_enable = 1'b0;
      end else if ($urandom_range(0, 9) == 0) begin
        cfg_enable = 1'b1;
      end
    end
    cfg_enable = 1'b1;

    // reset in mid-cycle while rows stream in, then a stall during reset
    repeat (4) drive(1'b1, 1'b1);
    @(posedge clk);
    #0.3ns;
    if (bank_ready !== 1'b1 || bank_valid !== 1'b1) begin
      $error("reset test: no row offered to a ready queue before the reset");
      errors++;
    end
    rst_n = 1'b0;
    #0.01ns;
    if (bank_ready !== 1'b0) begin
      $error("bank_ready still high after reset assertion");
      errors++;
    end
    repeat (3) drive(1'b1, 1'b0);
    rst_n = 1'b1;
    start = cycle;
    wait (bank_ready === 1'b1);
    $display("bank_ready rises %0d edges after reset release", cycle - start);

    // random traffic after the reset, then drain
    repeat (RANDOM_CYCLES) begin
      drive($urandom_range(0, 9) < 6, $urandom_range(0, 9) < 6);
    end
    repeat (QUEUE_DEPTH + 6) drive(1'b0, 1'b1);
    if (expect_data.size() != 0) begin
      $error("%0d rows left after draining", expect_data.size());
      errors++;
    end

    $display("rows in %0d, rows out %0d, misaligned rows reported %0d, stall cycles %0d",
             rows_in, rows_out, err_rows, stall_cycles);
    if (errors == 0) begin
      $display("tile_tb PASS");
      $finish;
    end else begin
      $fatal(1, "tile_tb FAIL (%0d errors)", errors);
    end
  end

endmodule
