# UNIT BENCHES
# Each bench runs on the simulator, and each runs once more on its deliberate-bug variant, which must fail.
SIM := poppy sim --threads 2
KIT_MODELS := $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
UNIT := build/unit

CLK_SEL_GOOD := tests/cases/clk_sel_tb.sv rtl/clk_gate.sv rtl/clk_inv.sv rtl/clk_sel.sv
CLK_SEL_BAD := tests/cases/clk_sel_tb.sv rtl/clk_gate.sv tests/cases/clk_inv_plain.sv rtl/clk_sel.sv
REGS_GOOD := tests/cases/top_regs_tb.sv rtl/top_regs.sv rtl/sync_2ff.sv
REGS_BAD := tests/cases/top_regs_tb.sv tests/cases/top_regs_no_resend.sv rtl/sync_2ff.sv
TILE_GOOD := tests/cases/tile_tb.sv $(RTL_lrn_tile)
TILE_BAD := tests/cases/tile_tb.sv $(subst rtl/tile_queue.sv,tests/cases/tile_queue_ungated_ready.sv,$(RTL_lrn_tile))
TOP_RESET_GOOD := tests/cases/top_reset_error_tb.sv $(RTL_lrn_top)
TOP_RESET_BAD := tests/cases/top_reset_error_tb.sv \
    $(subst rtl/top_lane_out.sv,tests/cases/top_lane_out_clash_no_reset.sv,$(RTL_lrn_top))

# The tile bench runs at the depth the tile is built with.
TILE_DEPTH := -G QUEUE_DEPTH=4

.PHONY: unit
unit:
	@mkdir -p $(UNIT)
	$(SIM) --top clk_sel_tb -nospecify $(CLK_SEL_GOOD) $(KIT_MODELS) > $(UNIT)/clk_sel.log 2>&1 || (tail -5 $(UNIT)/clk_sel.log; exit 1)
	! $(SIM) --top clk_sel_tb -nospecify $(CLK_SEL_BAD) $(KIT_MODELS) > $(UNIT)/clk_sel_bad.log 2>&1
	$(SIM) --top top_regs_tb $(REGS_GOOD) > $(UNIT)/top_regs.log 2>&1 || (tail -5 $(UNIT)/top_regs.log; exit 1)
	! $(SIM) --top top_regs_tb $(REGS_BAD) > $(UNIT)/top_regs_bad.log 2>&1
	$(SIM) --top tile_tb -nospecify $(TILE_DEPTH) $(TILE_GOOD) $(KIT_MODELS) > $(UNIT)/tile.log 2>&1 || (tail -5 $(UNIT)/tile.log; exit 1)
	! $(SIM) --top tile_tb -nospecify $(TILE_DEPTH) $(TILE_BAD) $(KIT_MODELS) > $(UNIT)/tile_bad.log 2>&1
	$(SIM) --top top_reset_error_tb -nospecify $(TOP_RESET_GOOD) $(KIT_MODELS) > $(UNIT)/top_reset_error.log 2>&1 \
	    || (tail -5 $(UNIT)/top_reset_error.log; exit 1)
	! $(SIM) --top top_reset_error_tb -nospecify $(TOP_RESET_BAD) $(KIT_MODELS) > $(UNIT)/top_reset_error_bad.log 2>&1
	grep -q 'reset after edge A + 4\] .*ERR reads 00000004, expected 00000000' $(UNIT)/top_reset_error_bad.log
	@echo "unit: 4 benches pass, 4 deliberate-bug variants fail"
