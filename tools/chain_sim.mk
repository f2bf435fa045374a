# SCAN CHAIN SIMULATION
# scripts/chain_sim.py writes each level's bench from its hand-off chain file and final netlist. Poppy runs it with the
# kit's cell models, without timing, on four threads and under a wall-clock limit. A run passes only with exit 0 and
# its PASS line in the log.
CHAIN_SIM := build/chain_sim
CHAIN_SIM_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHAIN_SIM_WRAPPERS := rtl/clk_gate.sv rtl/clk_inv.sv rtl/clk_sel.sv
CHAIN_SIM_SEED ?= 1
CHAIN_SIM_TILE_CHAINS ?= build/handoff/lrn_tile/lrn_tile.chains
CHAIN_SIM_TILE_NETLIST ?= build/lrn_tile/lrn_tile.v
CHAIN_SIM_TOP_CHAINS ?= build/handoff/lrn_top/lrn_top.chains
CHAIN_SIM_TOP_NETLIST ?= build/lrn_top/lrn_top.v
# The hand-off chain files are made by scripts/handoff_chains.mk.

chain_sim_poppy = timeout $(1) poppy sim --threads 4 -nospecify --top chain_sim_tb +seed=$(CHAIN_SIM_SEED)

# $(1) chain definitions, $(2) bench folder
chain_sim_tile_bench = python3 scripts/chain_sim.py lrn_tile --chains $(1) --netlist $(CHAIN_SIM_TILE_NETLIST) \
    --cell-models $(CHAIN_SIM_MODELS) --out $(2)

# $(1) bench folder, $(2) plusargs and options
chain_sim_tile_run = $(call chain_sim_poppy,600) -f $(1)/files.f $(CHAIN_SIM_WRAPPERS) $(1)/chain_sim_tb.sv $(2)

# $(1) log
chain_sim_passed = grep -q "^CHAIN SIM lrn_[a-z]* PASS$$" $(1) || (tail -20 $(1); exit 1)

# TILE
# The tile runs once clocked as an odd tile (rising edge) and once as an even tile (falling edge).
.PHONY: chain-sim-tile
chain-sim-tile: $(CHAIN_SIM_TILE_CHAINS)
	@mkdir -p $(CHAIN_SIM)/lrn_tile
	$(call chain_sim_tile_bench,$(CHAIN_SIM_TILE_CHAINS),$(CHAIN_SIM)/lrn_tile)
	$(call chain_sim_tile_run,$(CHAIN_SIM)/lrn_tile,) > $(CHAIN_SIM)/lrn_tile/odd.log 2>&1 \
	    || (tail -20 $(CHAIN_SIM)/lrn_tile/odd.log; exit 1)
	$(call chain_sim_passed,$(CHAIN_SIM)/lrn_tile/odd.log)
	$(call chain_sim_tile_run,$(CHAIN_SIM)/lrn_tile,+phase=even) > $(CHAIN_SIM)/lrn_tile/even.log 2>&1 \
	    || (tail -20 $(CHAIN_SIM)/lrn_tile/even.log; exit 1)
	$(call chain_sim_passed,$(CHAIN_SIM)/lrn_tile/even.log)
	@grep -E "^(pattern|capture|chain|[0-9]+ passed|CHAIN SIM)" $(CHAIN_SIM)/lrn_tile/odd.log | sed "s/^/odd: /"
	@grep -E "^(pattern|capture|chain|[0-9]+ passed|CHAIN SIM)" $(CHAIN_SIM)/lrn_tile/even.log | sed "s/^/even: /"

# TOP
# The top netlist is linked with the tile's for all eight tiles.
.PHONY: chain-sim-top
chain-sim-top: $(CHAIN_SIM_TOP_CHAINS)
	@mkdir -p $(CHAIN_SIM)/lrn_top
	python3 scripts/chain_sim.py lrn_top --chains $(CHAIN_SIM_TOP_CHAINS) --netlist $(CHAIN_SIM_TOP_NETLIST) \
	    --tile-netlist $(CHAIN_SIM_TILE_NETLIST) --cell-models $(CHAIN_SIM_MODELS) --out $(CHAIN_SIM)/lrn_top
	$(call chain_sim_poppy,3600) -f $(CHAIN_SIM)/lrn_top/files.f $(CHAIN_SIM)/lrn_top/chain_sim_tb.sv \
	    > $(CHAIN_SIM)/lrn_top/sim.log 2>&1 || (tail -20 $(CHAIN_SIM)/lrn_top/sim.log; exit 1)
	$(call chain_sim_passed,$(CHAIN_SIM)/lrn_top/sim.log)
	@grep -E "^(pattern|capture|chain|[0-9]+ passed|CHAIN SIM)" $(CHAIN_SIM)/lrn_top/sim.log

# FAILING CASES
# Each bad chain file is made from the tile's hand-off file by a sed script in tests/cases, and each must fail: the
# first three in the simulation, the last two as the bench is written. A plain clock multiplexer in front of an even
# tile, a missing chain file and a run cut short by the simulator's own time limit must fail too.
CHAIN_SIM_BAD_RUNS := swapped inverted out_inverted
CHAIN_SIM_BAD_FILES := unparsed unknown
CHAIN_SIM_CASES := $(CHAIN_SIM)/cases

.PHONY: chain-sim-cases
chain-sim-cases: $(CHAIN_SIM_TILE_CHAINS)
	@mkdir -p $(CHAIN_SIM_CASES)
	for name in $(CHAIN_SIM_BAD_RUNS); do \
	    folder=$(CHAIN_SIM_CASES)/$$name; \
	    mkdir -p $$folder; \
	    sed -f tests/cases/chain_sim_$$name.sed $(CHAIN_SIM_TILE_CHAINS) > $$folder/lrn_tile.chains; \
	    $(call chain_sim_tile_bench,$$folder/lrn_tile.chains,$$folder) || exit 1; \
	    if $(call chain_sim_tile_run,$$folder,) > $$folder/sim.log 2>&1; then \
	        echo "chain-sim-cases: $$name passed"; exit 1; fi; \
	    grep -q "^CHAIN SIM lrn_tile FAIL$$" $$folder/sim.log || (tail -20 $$folder/sim.log; exit 1); \
	    grep "^[0-9]* passed" $$folder/sim.log | sed "s/^/$$name: /"; \
	done
	for name in $(CHAIN_SIM_BAD_FILES); do \
	    folder=$(CHAIN_SIM_CASES)/$$name; \
	    mkdir -p $$folder; \
	    sed -f tests/cases/chain_sim_$$name.sed $(CHAIN_SIM_TILE_CHAINS) > $$folder/lrn_tile.chains; \
	    if $(call chain_sim_tile_bench,$$folder/lrn_tile.chains,$$folder) 2> $$folder/refusal.log; then \
	        echo "chain-sim-cases: $$name accepted"; exit 1; fi; \
	    sed "s/^/$$name: /" $$folder/refusal.log; \
	done
	if $(call chain_sim_tile_bench,$(CHAIN_SIM_CASES)/missing/lrn_tile.chains,$(CHAIN_SIM_CASES)/missing) \
	    2> $(CHAIN_SIM_CASES)/missing.log; then exit 1; fi
	sed "s/^/missing: /" $(CHAIN_SIM_CASES)/missing.log
	$(call chain_sim_tile_bench,$(CHAIN_SIM_TILE_CHAINS),$(CHAIN_SIM_CASES)/tile)
	if $(call chain_sim_tile_run,$(CHAIN_SIM_CASES)/tile,+phase=even +selector=mux) \
	    > $(CHAIN_SIM_CASES)/plain_mux.log 2>&1; then exit 1; fi
	grep -q "^CHAIN SIM lrn_tile FAIL$$" $(CHAIN_SIM_CASES)/plain_mux.log
	grep "^[0-9]* passed" $(CHAIN_SIM_CASES)/plain_mux.log | sed "s/^/plain_mux: /"
	if $(call chain_sim_tile_run,$(CHAIN_SIM_CASES)/tile,-timeout 1000000) > $(CHAIN_SIM_CASES)/cut_short.log 2>&1; \
	    then exit 1; fi
	if grep -q "PASS$$" $(CHAIN_SIM_CASES)/cut_short.log; then exit 1; fi
	@echo "cut_short: the simulator's time limit ended the run early, with a non-zero exit and no PASS line"
	@echo "chain-sim-cases: 9 bad inputs fail"
