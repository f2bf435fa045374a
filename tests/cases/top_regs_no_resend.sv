// Deliberate test bug: a copy of top_regs that never resends ENABLE after a core reset alone.
module top_regs (
  input  logic        apb_clk_i,
  input  logic        apb_rst_n_i,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        core_clk_i,
  input  logic        core_rst_n_i,
  output logic        cfg_enable,
  input  logic [7:0]  evt_row,
  input  logic [7:0]  evt_stall,
  input  logic [7:0]  evt_err,
  input  logic        lane_fire,
  input  logic        ret_fire,
  input  logic        err_tag_free,
  input  logic        err_lane_clash,
  input  logic        err_lane_extra,
  input  logic        err_dest_busy,
  input  logic [4:0]  inflight,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en
  // verilator lint_on UNUSEDSIGNAL
);

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4C52_4E01;
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CTRL = 5'd1;
  localparam logic [4:0] INDEX_ERR = 5'd2;
  localparam logic [4:0] INDEX_STATUS = 5'd3;
  localparam logic [4:0] INDEX_RETIRED = 5'd4;
  localparam logic [4:0] INDEX_LANE_WRITES = 5'd5;
  localparam logic [4:0] INDEX_ROWS = 5'd8;
  localparam logic [4:0] INDEX_STALLS = 5'd16;

  // APB DOMAIN

  logic        access_phase;
  logic [4:0]  apb_index;
  logic        apb_in_range;
  logic        select_id;
  logic        select_ctrl;
  logic        select_core;
  logic        apb_bank_range;
  logic        select_unmapped;
  logic        ctrl_write;
  logic [31:0] ctrl_value;

  logic        enable_master;      // CTRL.ENABLE
  logic [4:0]  irq_enable;         // CTRL.IRQ_EN
  logic        enable_pending;
  logic        enable_req;
  logic        enable_start;
  logic        configure_ready;
  logic        held_enable;
  logic        held_configure;

  logic        access_req;
  logic        access_done;
  logic        access_start;
  logic        configure_busy;
  logic        core_pready;
  logic        core_pslverr;
  logic [4:0]  held_index;
  logic        held_write;
  logic [4:0]  held_clear;
  logic [31:0] response_data;

  logic        enable_ack_apb;
  logic        access_ack_apb;
  logic        core_alive_apb;
  logic [4:0]  err_apb;

  // CORE DOMAIN

  logic        enable_req_synced;
  logic        access_req_synced;
  logic        enable_req_core;
  logic        access_req_core;
  logic        enable_ack;
  logic [1:0]  enable_filled;      // the request synchronizer holds samples taken after the release
  logic        enable_armed;       // the request was seen low after the release
  logic        access_ack;
  logic        core_alive;         // out of reset and holding a value sent after it
  logic        enable_capture;
  logic        access_capture;
  logic [2:0]  held_bank;
  logic        held_stalls;
  logic [31:0] read_select;
  logic [31:0] read_data;
  logic [4:0]  err;
  logic [4:0]  err_clear;
  logic [7:0]  row_event;
  logic [7:0]  stall_event;
  logic        lane_event;
  logic        retire_event;
  logic [4:0]  err_event;
  logic [31:0] retired;
  logic [31:0] lane_writes;
  logic [7:0][31:0] rows;
  logic [7:0][31:0] stalls;

  // ADDRESS DECODE
  assign access_phase = apb_psel & apb_penable;
  assign apb_index = apb_paddr[6:2];
  assign apb_in_range = apb_paddr[11:7] == 5'd0;
  assign select_id = apb_in_range & (apb_index == INDEX_ID);
  assign select_ctrl = apb_in_range & (apb_index == INDEX_CTRL);
  assign apb_bank_range = (apb_index[4:3] == INDEX_ROWS[4:3]) | (apb_index[4:3] == INDEX_STALLS[4:3]);

  always_comb begin
    case (apb_index)
      INDEX_ERR, INDEX_STATUS, INDEX_RETIRED, INDEX_LANE_WRITES: select_core = apb_in_range;
      default: select_core = apb_in_range & apb_bank_range;
    endcase
  end

  assign select_unmapped = ~(select_id | select_ctrl | select_core);

  // CTRL REGISTER
  assign ctrl_write = access_phase & apb_pwrite & select_ctrl;
  assign ctrl_value = {19'd0, irq_enable, 7'd0, enable_master};

  always_ff @(posedge apb_clk_i) begin
    if (!apb_rst_n_i) begin
      enable_master <= 1'b1;
      irq_enable <= 5'd0;
    end else if (ctrl_write) begin
      enable_master <= apb_pwdata[0];
      irq_enable <= apb_pwdata[12:8];
    end
  end

  // ENABLE SEND
  // A send starts after every CTRL write, after an APB reset (pending resets to 1) and whenever the
  // core is not seen alive. The core only becomes alive on a configuring send, one that started while
  // it looked dead, so every core reset is seen here and answered with a fresh copy. A configuring
  // send waits until no access request is out, so the core cannot serve a stale access once alive.
  assign configure_ready = ~core_alive_apb & ~access_req;
  assign enable_start = ~enable_req & ~enable_ack_apb & enable_pending;

  always_ff @(posedge apb_clk_i) begin
    if (!apb_rst_n_i) begin
      enable_pending <= 1'b1;
      enable_req <= 1'b0;
    end else begin
      enable_pending <= ctrl_write | (enable_pending & ~enable_start);
      if (enable_start) begin
        enable_req <= 1'b1;
      end else if (enable_ack_apb) begin
        enable_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if (enable_start) begin
      held_enable <= enable_master;
      held_configure <= configure_ready;
    end
  end

  // CORE REGISTER ACCESS
  // Accesses wait while a configuring send is out, so that a core reset during the access cannot be
  // answered by that send before it is seen here.
  assign configure_busy = enable_req & held_configure;
  assign access_start = access_phase & select_core & core_alive_apb & ~access_req & ~access_done & ~access_ack_apb & ~configure_busy;
  assign core_pready = access_done | ~core_alive_apb;
  assign core_pslverr = ~access_done & ~core_alive_apb;

  always_ff @(posedge apb_clk_i) begin
    if (!apb_rst_n_i) begin
      access_req <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (access_start) begin
        access_req <= 1'b1;
      end else if (access_ack_apb | ~core_alive_apb) begin
        access_req <= 1'b0;
      end
      if (access_req & access_ack_apb & core_alive_apb) begin
        access_done <= 1'b1;
      end else if (access_phase & select_core & core_pready) begin
        access_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if (access_start) begin
      held_index <= apb_index;
      held_write <= apb_pwrite;
      held_clear <= apb_pwdata[4:0];
    end
  end

  // Held read data crosses here, qualified by the synchronized acknowledge.
  always_ff @(posedge apb_clk_i) begin
    if (access_req & access_ack_apb) begin
      response_data <= read_data;
    end
  end

  // APB RESPONSE
  always_comb begin
    apb_prdata = 32'd0;
    if (select_id) begin
      apb_prdata = ID_VALUE;
    end
    if (select_ctrl) begin
      apb_prdata = ctrl_value;
    end
    if (select_core & access_done) begin
      apb_prdata = response_data;
    end
  end

  assign apb_pready = apb_rst_n_i & (~select_core | core_pready);
  assign apb_pslverr = access_phase & (select_unmapped | (select_core & core_pslverr));

  // INTERRUPT
  always_ff @(posedge apb_clk_i) begin
    if (!apb_rst_n_i) begin
      irq <= 1'b0;
    end else begin
      irq <= |(err_apb & irq_enable);
    end
  end

  // APB TO CORE SYNCHRONIZERS
  sync_2ff u_enable_req_sync (
    .clk_i   (core_clk_i),
    .rst_n_i (core_rst_n_i),
    .d_i     (enable_req),
    .q_o     (enable_req_synced)
  );

  sync_2ff u_access_req_sync (
    .clk_i   (core_clk_i),
    .rst_n_i (core_rst_n_i),
    .d_i     (access_req),
    .q_o     (access_req_synced)
  );

  // Idle in test mode, so capture does not depend on APB state.
  assign enable_req_core = enable_req_synced & ~test_mode;
  assign access_req_core = access_req_synced & ~test_mode;

  // CORE TO APB SYNCHRONIZERS
  // These have no reset, so after an APB reset alone they show the core's real state at once and a
  // stale acknowledge is never read as idle.
  sync_2ff u_enable_ack_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (enable_ack),
    .q_o     (enable_ack_apb)
  );

  sync_2ff u_access_ack_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (access_ack),
    .q_o     (access_ack_apb)
  );

  sync_2ff u_core_alive_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (core_alive),
    .q_o     (core_alive_apb)
  );

  sync_2ff u_err_align_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (err[0]),
    .q_o     (err_apb[0])
  );

  sync_2ff u_err_tag_free_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (err[1]),
    .q_o     (err_apb[1])
  );

  sync_2ff u_err_lane_clash_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (err[2]),
    .q_o     (err_apb[2])
  );

  sync_2ff u_err_lane_extra_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (err[3]),
    .q_o     (err_apb[3])
  );

  sync_2ff u_err_dest_busy_sync (
    .clk_i   (apb_clk_i),
    .rst_n_i (1'b1),
    .d_i     (err[4]),
    .q_o     (err_apb[4])
  );

  // ENABLE CAPTURE
  // A send that is out when the core leaves reset may hold a value that CTRL no longer has, so the core
  // acknowledges it without taking it. It takes only a request that rises after it has seen the request
  // low after the release. Once that handshake returns, the APB side sends CTRL again, because it still
  // sees the core dead or has a write pending.
  assign enable_capture = enable_req_core & ~enable_ack & enable_armed;

  always_ff @(posedge core_clk_i) begin
    if (!core_rst_n_i) begin
      enable_filled <= 2'b00;
      enable_armed <= 1'b0;
    end else begin
      enable_filled <= {enable_filled[0], 1'b1};
      enable_armed <= enable_armed | (enable_filled[1] & ~enable_req_synced);
    end
  end

  always_ff @(posedge core_clk_i) begin
    if (!core_rst_n_i) begin
      enable_ack <= 1'b0;
      cfg_enable <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      enable_ack <= enable_req_core;
      if (enable_capture) begin
        cfg_enable <= held_enable;
      end
      if (enable_capture) begin
        core_alive <= 1'b1;
      end
    end
  end

  // ACCESS CAPTURE
  assign access_capture = access_req_core & ~access_ack & core_alive;

  always_ff @(posedge core_clk_i) begin
    if (!core_rst_n_i) begin
      access_ack <= 1'b0;
    end else begin
      access_ack <= access_req_core & core_alive;
    end
  end

  // Indices that the APB side never sends fall into the default arm.
  assign held_bank = held_index[2:0];
  assign held_stalls = held_index[4];

  always_comb begin
    case (held_index)
      INDEX_ERR: read_select = {27'd0, err};
      INDEX_STATUS: read_select = {23'd0, cfg_enable, 3'd0, inflight};
      INDEX_RETIRED: read_select = retired;
      INDEX_LANE_WRITES: read_select = lane_writes;
      default: read_select = held_stalls ? stalls[held_bank] : rows[held_bank];
    endcase
  end

  always_ff @(posedge core_clk_i) begin
    if (access_capture) begin
      read_data <= read_select;
    end
  end

  // EVENT INPUTS
  // The pulses come from the far tiles and the spine, so they are registered here first and the
  // counters get a whole cycle for their carry. Counts lag the events by two cycles.
  always_ff @(posedge core_clk_i) begin
    if (!core_rst_n_i) begin
      row_event <= 8'd0;
      stall_event <= 8'd0;
      lane_event <= 1'b0;
      retire_event <= 1'b0;
      err_event <= 5'd0;
    end else begin
      row_event <= evt_row;
      stall_event <= evt_stall;
      lane_event <= lane_fire;
      retire_event <= ret_fire;
      err_event <= {err_dest_busy, err_lane_extra, err_lane_clash, err_tag_free, |evt_err};
    end
  end

  // STICKY ERRORS
  // A set in the cycle of a clear wins.
  assign err_clear = (access_capture & held_write & (held_index == INDEX_ERR)) ? held_clear : 5'd0;

  always_ff @(posedge core_clk_i) begin
    if (!core_rst_n_i) begin
      err <= 5'd0;
    end else begin
      err <= (err & ~err_clear) | err_event;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge core_clk_i) begin
    if (!core_rst_n_i) begin
      retired <= 32'd0;
      lane_writes <= 32'd0;
    end else begin
      if (retire_event) begin
        retired <= retired + 32'd1;
      end
      if (lane_event) begin
        lane_writes <= lane_writes + 32'd1;
      end
    end
  end

  always_ff @(posedge core_clk_i) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!core_rst_n_i) begin
        rows[bank] <= 32'd0;
        stalls[bank] <= 32'd0;
      end else begin
        if (row_event[bank]) begin
          rows[bank] <= rows[bank] + 32'd1;
        end
        if (stall_event[bank]) begin
          stalls[bank] <= stalls[bank] + 32'd1;
        end
      end
    end
  end

endmodule
