// Top-port bench of lrn_top: an error whose report is on its way when the core reset falls is not seen after it.
//
// The interface clears ERR with every core reset, and irq falls once the cleared bits reach the APB domain. A lane
// clash is made with rows of one load from banks 0, 1 and 4, all taken at one edge A. Bank 4's two lanes are also in
// the rows of bank 0, which shares its column (a clash in the column's merge), and of bank 1, which does not (a clash
// in the spine's merge). In round k, rst_n falls in the cycle after edge A + k, so that over k = 0 to
// OFFSETS - 1 the last edge ahead of the reset finds the clash at each stage between the tiles' queues and the
// sticky ERR bit, with IRQ_EN.LANE_CLASH set. After each release ERR must read 0 and irq must stay 0 from the
// interface's irq bound after the release until the read has ended. A round without a reset comes first and last,
// and must set ERR.LANE_CLASH and irq, so that the rows are seen to make the clash.
`timescale 1ns/1ps

module top_reset_error_tb;

  // TIMING
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD  = 10.03;  // not a multiple of the core period, so the two phases drift
  localparam real APB_PHASE   = 3.37;
  localparam real IRQ_BOUND   = 4.0 * APB_PERIOD + 6.0 * CORE_PERIOD;  // the interface's bound, ERR bit to irq
  localparam int  OFFSETS     = 10;
  localparam int  HOLD_CYCLES = 5;
  localparam int  WAIT_LIMIT  = 20;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_ERR    = 12'h008;
  localparam logic [31:0] CTRL_VALUE  = 32'h0000_0401;  // ENABLE, and IRQ_EN of LANE_CLASH alone
  localparam logic [31:0] ERR_CLASH   = 32'h0000_0004;

  // DUT PORTS
  logic          core_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic [7:0]    bank_valid = '0;
  wire  [7:0]    bank_ready;
  logic [255:0]  bank_data [8];
  logic [159:0]  bank_sel [8];
  logic [31:0]   bank_mask [8];
  logic [3:0]    bank_tag [8];
  logic [1:0]    bank_size [8];
  logic [7:0]    bank_signed = '0;
  logic          ld_valid = 1'b0;
  wire           ld_ready;
  logic [31:0]   ld_mask = '0;
  logic [7:0]    ld_dest = '0;
  wire  [3:0]    ld_tag;
  wire           lane_valid;
  wire  [31:0]   lane_mask;
  wire  [1023:0] lane_data;
  wire  [3:0]    lane_tag;
  wire  [7:0]    lane_dest;
  wire           ret_valid;
  wire  [3:0]    ret_tag;
  wire  [7:0]    ret_dest;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_rst_n = 1'b1;
  logic [39:0]   scan_in = '0;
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

  // CLOCKS
  always #(0.5 * CORE_PERIOD) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(0.5 * APB_PERIOD);
      apb_clk = 1'b0;
      #(0.5 * APB_PERIOD);
    end
  end

  // REPORTING
  int errors = 0;
  int checks = 0;
  string round_name = "start-up";

  function automatic void fail(string message);
    $display("TOP RESET ERROR FAIL [%s] time %0.3f ns: %s", round_name, $realtime, message);
    errors++;
  endfunction

  // IRQ WATCH
  // While the watch is on, irq is sampled just ahead of every apb_clk edge and must be 0; one failure a round.
  bit  irq_watch = 1'b0;
  real irq_watch_from;
  bit  irq_failed;

  initial begin
    forever begin
      @(posedge apb_clk);
      #(APB_PERIOD - 1.5);
      if (irq_watch && $realtime >= irq_watch_from) begin
        checks++;
        if (irq !== 1'b0 && !irq_failed) begin
          fail($sformatf("irq %b after the release, expected 0", irq));
          irq_failed = 1'b1;
        end
      end
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits       = 0;
    forever begin
      #(APB_PERIOD - 2.5);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB access to %03x waited more than %0d cycles", address, WAIT_LIMIT));
        break;
      end
      @(posedge apb_clk);
      #1;
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, value, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB write of %08x to %03x ended with pslverr %b", value, address, slverr));
  endtask

  // A core register answers with pslverr until the core has taken CTRL again after a reset, so the read is
  // repeated until it is answered.
  task automatic expect_err(logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, ADDR_ERR, 32'h0, rdata, slverr);
      if (slverr === 1'b0)
        break;
    end
    checks++;
    if (slverr !== 1'b0)
      fail("ERR still answers with pslverr");
    else if (rdata !== expected)
      fail($sformatf("ERR reads %08x, expected %08x", rdata, expected));
  endtask

  // CORE SIDE
  // The bench drives 0.3 of a period after an edge and samples 0.9 after it.
  longint cycle = 0;
  always @(posedge core_clk) cycle++;

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.3 * CORE_PERIOD);
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (bank_ready !== '1) begin
      core_wait(1);
      if (cycle - start > 500) begin
        fail($sformatf("bank_ready %02x did not rise within 500 cycles", bank_ready));
        break;
      end
    end
  endtask

  task automatic issue_load(logic [7:0] dest, output logic [3:0] tag);
    bit     fire;
    longint start;
    core_wait(1);
    ld_valid = 1'b1;
    ld_mask  = '1;
    ld_dest  = dest;
    start    = cycle;
    do begin
      #(0.6 * CORE_PERIOD);
      fire = ld_ready === 1'b1;
      tag  = ld_tag;
      @(posedge core_clk);
      #(0.3 * CORE_PERIOD);
      if (cycle - start > 100) begin
        fail("load not taken within 100 cycles");
        break;
      end
    end while (!fire);
    ld_valid = 1'b0;
  endtask

  // A word row of the lanes given, each lane from a random word of the row's data.
  task automatic put_row(int bank, logic [3:0] tag, logic [31:0] lanes);
    for (int word = 0; word < 8; word++)
      bank_data[bank][32 * word +: 32] = $urandom;
    bank_sel[bank] = '0;
    for (int lane = 0; lane < 32; lane++)
      if (lanes[lane])
        bank_sel[bank][5 * lane +: 5] = {3'($urandom_range(7)), 2'd0};
    bank_mask[bank]   = lanes;
    bank_tag[bank]    = tag;
    bank_size[bank]   = 2'd2;
    bank_signed[bank] = 1'b0;
  endtask

  // The clash's rows, all offered in one cycle and taken at one edge; returns at 0.3 of a period after it.
  localparam logic [7:0] CLASH_BANKS = 8'b0001_0011;

  task automatic send_clash(logic [3:0] tag);
    logic [7:0] taken;
    longint     start;
    put_row(0, tag, 32'h0000_FFFF);
    put_row(1, tag, 32'hFFFF_0000);
    put_row(4, tag, 32'h0010_0020);
    bank_valid = CLASH_BANKS;
    start      = cycle;
    do begin
      #(0.6 * CORE_PERIOD);
      taken = bank_valid & bank_ready;
      @(posedge core_clk);
      #(0.3 * CORE_PERIOD);
      bank_valid = bank_valid & ~taken;
      if (taken != '0 && taken != CLASH_BANKS)
        fail($sformatf("the clash's rows were taken at different edges (%b at one)", taken));
      if (cycle - start > 100) begin
        fail("the clash's rows were not taken within 100 cycles");
        break;
      end
    end while (taken == '0);
    bank_valid = '0;
  endtask

  // ROUNDS
  task automatic clash_without_reset(logic [7:0] dest);
    logic [3:0] tag;
    round_name = "clash without a reset";
    issue_load(dest, tag);
    send_clash(tag);
    core_wait(50);
    expect_err(ERR_CLASH);
    #(IRQ_BOUND);
    checks++;
    if (irq !== 1'b1)
      fail($sformatf("irq %b after the clash, expected 1", irq));
    apb_write(ADDR_ERR, 32'h1F);
    expect_err('0);
    #(IRQ_BOUND);
    checks++;
    if (irq !== 1'b0)
      fail($sformatf("irq %b after ERR was cleared, expected 0", irq));
  endtask

  task automatic clash_then_reset(int offset);
    logic [3:0] tag;
    round_name = $sformatf("reset after edge A + %0d", offset);
    issue_load(8'(40 + offset), tag);
    send_clash(tag);
    if (offset > 0)
      core_wait(offset);
    rst_n = 1'b0;
    core_wait(HOLD_CYCLES);
    rst_n          = 1'b1;
    irq_watch_from = $realtime + IRQ_BOUND;
    irq_failed     = 1'b0;
    irq_watch      = 1'b1;
    wait_ready();
    expect_err('0);
    repeat (4) @(posedge apb_clk);
    #(APB_PERIOD - 0.5);
    irq_watch = 1'b0;
  endtask

  // MAIN
  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_data[bank] = '0;
      bank_sel[bank]  = '0;
      bank_mask[bank] = '0;
      bank_tag[bank]  = '0;
      bank_size[bank] = '0;
    end
    repeat (4) @(posedge apb_clk);
    #5;
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.5 * CORE_PERIOD);
    rst_n = 1'b1;
    apb_write(ADDR_CTRL, CTRL_VALUE);
    wait_ready();
    core_wait(1);

    clash_without_reset(8'd31);
    for (int offset = 0; offset < OFFSETS; offset++)
      clash_then_reset(offset);
    clash_without_reset(8'd32);

    core_wait(4);
    if (errors != 0)
      $fatal(1, "TOP RESET ERROR FAIL: %0d of %0d checks failed", errors, checks);
    $display("TOP RESET ERROR PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "TOP RESET ERROR FAIL: watchdog at 100 us");
  end

endmodule
