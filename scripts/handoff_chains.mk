# HAND-OFF CHAIN FILES
# scripts/chain_handoff.py writes each level's chain file as delivered, from the chain files of the layouts, and
# holds it against the final netlists. The chain simulation reads these same files.
HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/lrn_tile/lrn_tile.chains
HANDOFF_TOP := $(HANDOFF)/lrn_top/lrn_top.chains
HANDOFF_MODELS = $(PLATFORM_DIR)/verilog/stdcell
HANDOFF_TILE_INPUTS = --tile-chains $(TILE)/scan_chains.txt --tile-netlist $(TILE)/lrn_tile.v
HANDOFF_TOP_INPUTS = $(HANDOFF_TILE_INPUTS) --top-chains $(TOP)/scan_chains.txt --top-netlist $(TOP)/lrn_top.v

# The layouts' files are read here but never listed as prerequisites, because make would then start a layout stage
# whenever a stamp has moved. The generator therefore runs every time and rewrites a file only when its content
# changes.
.PHONY: handoff-chains
handoff-chains: $(HANDOFF_TILE) $(HANDOFF_TOP)

$(HANDOFF_TILE): scripts/chain_handoff.py scripts/chain_sim.py FORCE
	python3 scripts/chain_handoff.py lrn_tile $(HANDOFF_TILE_INPUTS) --cell-models $(HANDOFF_MODELS) --out $@

$(HANDOFF_TOP): scripts/chain_handoff.py scripts/chain_sim.py FORCE
	python3 scripts/chain_handoff.py lrn_top $(HANDOFF_TOP_INPUTS) --cell-models $(HANDOFF_MODELS) --out $@

# FAILING CASES
# Each bad layout chain file is made from the current one by a sed script in tests/cases, and the generator must
# refuse it for the reason given. The simulation's own bad chain files are refused here too, by the comparison
# with the netlist. A missing chain file must be refused as well.
HANDOFF_CASES := $(HANDOFF)/cases

# $(1) level, $(2) case, $(3) inputs, $(4) reason
handoff_refused = if python3 scripts/chain_handoff.py $(1) $(3) --cell-models $(HANDOFF_MODELS) \
        --out $(HANDOFF_CASES)/$(2)/$(1).chains 2> $(HANDOFF_CASES)/$(2)/refusal.log; then \
        echo "handoff-chains-cases: $(2) accepted"; exit 1; fi; \
    grep -q "$(4)" $(HANDOFF_CASES)/$(2)/refusal.log || (cat $(HANDOFF_CASES)/$(2)/refusal.log; exit 1); \
    sed "s/^/$(2): /" $(HANDOFF_CASES)/$(2)/refusal.log

# $(1) sed script, $(2) reason
handoff_tile_case = mkdir -p $(HANDOFF_CASES)/$(1); \
    sed -f tests/cases/$(1).sed $(TILE)/scan_chains.txt > $(HANDOFF_CASES)/$(1)/scan_chains.txt; \
    $(call handoff_refused,lrn_tile,$(1),--tile-chains $(HANDOFF_CASES)/$(1)/scan_chains.txt \
        --tile-netlist $(TILE)/lrn_tile.v,$(2))

.PHONY: handoff-chains-cases
handoff-chains-cases:
	$(call handoff_tile_case,chain_handoff_duplicate,is listed twice)
	$(call handoff_tile_case,chain_sim_swapped,chain 1 position 10: the file names)
	$(call handoff_tile_case,chain_sim_inverted,chain 0 position 5: inversion)
	$(call handoff_tile_case,chain_sim_out_inverted,chain 2: scan_out_inverted)
	$(call handoff_tile_case,chain_sim_unparsed,unparsed line)
	mkdir -p $(HANDOFF_CASES)/chain_handoff_no_apb_chain
	sed -f tests/cases/chain_handoff_no_apb_chain.sed $(TOP)/scan_chains.txt \
	    > $(HANDOFF_CASES)/chain_handoff_no_apb_chain/scan_chains.txt
	$(call handoff_refused,lrn_top,chain_handoff_no_apb_chain,$(HANDOFF_TILE_INPUTS) \
	    --top-chains $(HANDOFF_CASES)/chain_handoff_no_apb_chain/scan_chains.txt \
	    --top-netlist $(TOP)/lrn_top.v,72 scan flops of the netlist are on no chain)
	mkdir -p $(HANDOFF_CASES)/missing
	$(call handoff_refused,lrn_tile,missing,--tile-chains $(HANDOFF_CASES)/missing/scan_chains.txt \
	    --tile-netlist $(TILE)/lrn_tile.v,missing file)
	@echo "handoff-chains-cases: 7 bad inputs refused"
