// Four-state run of the top in which no control output may stay unknown once reset is asserted.
`timescale 1ns/1ps

module reset_x_tb;

  parameter bit CHECK_SCAN_OUT = 1;     // off where stitched chains end on datapath flops

  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime APB_HALF = 5ns;
  localparam int RESET_CYCLES = 4;      // APB cycles with both resets asserted
  localparam int RUN_CYCLES = 4;        // APB cycles after release

  logic         core_clk;
  logic         apb_clk;
  logic         rst_n;
  logic         apb_rst_n;

  logic [7:0]   bank_ready;
  logic         ld_ready;
  logic [3:0]   ld_tag;
  logic         lane_valid;
  logic [31:0]  lane_mask;
  logic [1023:0] lane_data;
  logic [3:0]   lane_tag;
  logic [7:0]   lane_dest;
  logic         ret_valid;
  logic [3:0]   ret_tag;
  logic [7:0]   ret_dest;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [39:0]  scan_out;

  logic [7:0]   tile_valid;
  logic [7:0]   tile_next_valid;
  logic [7:0]   tile_row;
  logic [7:0]   tile_stall;
  logic [7:0]   tile_err;

  bit           core_armed;
  bit           apb_armed;
  bit           reported[string];
  int           unknown_count;

  // DESIGN
  // Every input is held at a known idle value. Only the flops start unknown.
  lrn_top dut (
    .bank0_valid  (1'b0),
    .bank0_ready  (bank_ready[0]),
    .bank0_data   ('0),
    .bank0_sel    ('0),
    .bank0_mask   ('0),
    .bank0_tag    ('0),
    .bank0_size   ('0),
    .bank0_signed (1'b0),

    .bank1_valid  (1'b0),
    .bank1_ready  (bank_ready[1]),
    .bank1_data   ('0),
    .bank1_sel    ('0),
    .bank1_mask   ('0),
    .bank1_tag    ('0),
    .bank1_size   ('0),
    .bank1_signed (1'b0),

    .bank2_valid  (1'b0),
    .bank2_ready  (bank_ready[2]),
    .bank2_data   ('0),
    .bank2_sel    ('0),
    .bank2_mask   ('0),
    .bank2_tag    ('0),
    .bank2_size   ('0),
    .bank2_signed (1'b0),

    .bank3_valid  (1'b0),
    .bank3_ready  (bank_ready[3]),
    .bank3_data   ('0),
    .bank3_sel    ('0),
    .bank3_mask   ('0),
    .bank3_tag    ('0),
    .bank3_size   ('0),
    .bank3_signed (1'b0),

    .bank4_valid  (1'b0),
    .bank4_ready  (bank_ready[4]),
    .bank4_data   ('0),
    .bank4_sel    ('0),
    .bank4_mask   ('0),
    .bank4_tag    ('0),
    .bank4_size   ('0),
    .bank4_signed (1'b0),

    .bank5_valid  (1'b0),
    .bank5_ready  (bank_ready[5]),
    .bank5_data   ('0),
    .bank5_sel    ('0),
    .bank5_mask   ('0),
    .bank5_tag    ('0),
    .bank5_size   ('0),
    .bank5_signed (1'b0),

    .bank6_valid  (1'b0),
    .bank6_ready  (bank_ready[6]),
    .bank6_data   ('0),
    .bank6_sel    ('0),
    .bank6_mask   ('0),
    .bank6_tag    ('0),
    .bank6_size   ('0),
    .bank6_signed (1'b0),

    .bank7_valid  (1'b0),
    .bank7_ready  (bank_ready[7]),
    .bank7_data   ('0),
    .bank7_sel    ('0),
    .bank7_mask   ('0),
    .bank7_tag    ('0),
    .bank7_size   ('0),
    .bank7_signed (1'b0),

    .ld_valid     (1'b0),
    .ld_ready     (ld_ready),
    .ld_mask      ('0),
    .ld_dest      ('0),
    .ld_tag       (ld_tag),

    .lane_valid   (lane_valid),
    .lane_mask    (lane_mask),
    .lane_data    (lane_data),
    .lane_tag     (lane_tag),
    .lane_dest    (lane_dest),

    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_dest     (ret_dest),

    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),

    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .test_rst_n   (1'b1),
    .scan_clk     (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),

    .core_clk     (core_clk),
    .rst_n        (rst_n)
  );

  // TILE OUTPUTS
  assign tile_valid = {dut.u_tile7.vec_valid, dut.u_tile6.vec_valid, dut.u_tile5.vec_valid, dut.u_tile4.vec_valid,
                       dut.u_tile3.vec_valid, dut.u_tile2.vec_valid, dut.u_tile1.vec_valid, dut.u_tile0.vec_valid};
  assign tile_next_valid = {dut.u_tile7.vec_next_valid, dut.u_tile6.vec_next_valid,
                            dut.u_tile5.vec_next_valid, dut.u_tile4.vec_next_valid,
                            dut.u_tile3.vec_next_valid, dut.u_tile2.vec_next_valid,
                            dut.u_tile1.vec_next_valid, dut.u_tile0.vec_next_valid};
  assign tile_row = {dut.u_tile7.evt_row, dut.u_tile6.evt_row, dut.u_tile5.evt_row, dut.u_tile4.evt_row,
                     dut.u_tile3.evt_row, dut.u_tile2.evt_row, dut.u_tile1.evt_row, dut.u_tile0.evt_row};
  assign tile_stall = {dut.u_tile7.evt_stall, dut.u_tile6.evt_stall, dut.u_tile5.evt_stall, dut.u_tile4.evt_stall,
                       dut.u_tile3.evt_stall, dut.u_tile2.evt_stall, dut.u_tile1.evt_stall, dut.u_tile0.evt_stall};
  assign tile_err = {dut.u_tile7.evt_err, dut.u_tile6.evt_err, dut.u_tile5.evt_err, dut.u_tile4.evt_err,
                     dut.u_tile3.evt_err, dut.u_tile2.evt_err, dut.u_tile1.evt_err, dut.u_tile0.evt_err};

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #APB_HALF apb_clk = ~apb_clk;
  end

  // CHECKS
  // Each domain is checked from its first rising edge in reset on, at every falling edge, where its outputs are
  // settled. An output is reported once, at the first time it is seen unknown.
  function automatic void check(string name, logic [63:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown_count++;
      $display("X after reset: %s at %0t", name, $realtime);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_armed <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      for (int bank = 0; bank < 8; bank++) begin
        check($sformatf("bank%0d_ready", bank), bank_ready[bank]);
        check($sformatf("u_tile%0d.vec_valid", bank), tile_valid[bank]);
        check($sformatf("u_tile%0d.vec_next_valid", bank), tile_next_valid[bank]);
        check($sformatf("u_tile%0d.evt_row", bank), tile_row[bank]);
        check($sformatf("u_tile%0d.evt_stall", bank), tile_stall[bank]);
        check($sformatf("u_tile%0d.evt_err", bank), tile_err[bank]);
      end
      check("ld_ready", ld_ready);
      check("ld_tag", ld_tag);
      check("lane_valid", lane_valid);
      check("ret_valid", ret_valid);
      if (CHECK_SCAN_OUT) begin
        check("scan_out", scan_out);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("irq", irq);
    end
  end

  // RESET AND RUN
  // Both resets are asserted from the start with test_mode low, and released together between clock edges.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #(CORE_HALF / 2);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    if (!CHECK_SCAN_OUT) begin
      $display("scan_out not checked: the chains are stitched");
    end
    if (!core_armed || !apb_armed) begin
      $error("RESET_X FAIL: a clock never reached the design in reset");
    end else if (unknown_count != 0) begin
      $error("RESET_X FAIL: %0d control outputs unknown after reset", unknown_count);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
