# HAND-OFF
# scripts/handoff.py collects both levels' views under build/handoff and writes MANIFEST.txt there. The layouts, the
# views and SDCs written from them and the sign-off runs are read where make tile, make top and make signoff leave
# them. They are not prerequisites, so that the hand-off never starts a layout stage: a missing file stops it with
# the target that makes it, and a file that differs from what the sign-off runs recorded stops it too.
HANDOFF_DIR := build/handoff
HANDOFF_TOP_VIEWS := build/lrn_top/views
HANDOFF_TILE_SDC := build/lrn_tile/views
HANDOFF_SIGNOFF := build/signoff
HANDOFF_IR_MAPS := build/ir_maps
HANDOFF_RUNS := lrn_tile-func lrn_tile-shift lrn_top-func lrn_top-shift
handoff_collect = python3 scripts/handoff.py --top-views $(HANDOFF_TOP_VIEWS) --tile-sdc $(HANDOFF_TILE_SDC) \
    --signoff $(HANDOFF_SIGNOFF) --ir-maps $(HANDOFF_IR_MAPS)

.PHONY: handoff handoff-cases
handoff: handoff-chains ir-maps
	$(handoff_collect) --out $(HANDOFF_DIR)

# BAD INPUTS
# Each case must be refused for its reason before anything is copied: a tile SDC that sources a file, a missing top
# view, a tile view that is not the one the top was signed off with, and a shift SDC whose budgets count from an
# arrival of 0 ps. They stand in the order in which scripts/handoff.py checks.
HANDOFF_BUNDLE_CASES := $(HANDOFF_DIR)/cases/handoff
HANDOFF_SOURCED := lrn_tile_func_slow.sdc:[0-9]*: source, /opt/signoff/sdc.tcl names a file outside the hand-off
HANDOFF_ZEROS := 0000000000000000000000000000000000000000000000000000000000000000
HANDOFF_CHANGED := lrn_tile_slow.lib: [0-9a-f]* now. $(HANDOFF_ZEROS) in lrn_top-func
HANDOFF_ZERO_ARRIVAL := lrn_top_shift_slow.sdc: its port budgets count from a register arrival of 0 ps

# $(1) case, $(2) options, $(3) reason
bundle_refused = if $(handoff_collect) $(2) --chains $(HANDOFF_DIR) --out $(HANDOFF_BUNDLE_CASES)/$(1)/out \
        2> $(HANDOFF_BUNDLE_CASES)/$(1)/refusal.log; then echo "handoff-cases: $(1) accepted"; exit 1; fi; \
    grep -q "$(3)" $(HANDOFF_BUNDLE_CASES)/$(1)/refusal.log || (cat $(HANDOFF_BUNDLE_CASES)/$(1)/refusal.log; exit 1); \
    head -3 $(HANDOFF_BUNDLE_CASES)/$(1)/refusal.log | sed "s/^/$(1): /"

handoff-cases:
	@rm -rf $(HANDOFF_BUNDLE_CASES) && mkdir -p $(HANDOFF_BUNDLE_CASES)/sourced_sdc/views
	for sdc in $(abspath $(wildcard $(HANDOFF_TILE_SDC)/lrn_tile_*_*.sdc)); do \
	    ln -s $$sdc $(HANDOFF_BUNDLE_CASES)/sourced_sdc/views/; \
	done
	rm -f $(HANDOFF_BUNDLE_CASES)/sourced_sdc/views/lrn_tile_func_slow.sdc
	sed '/^current_design /a source /opt/signoff/sdc.tcl' $(HANDOFF_TILE_SDC)/lrn_tile_func_slow.sdc \
	    > $(HANDOFF_BUNDLE_CASES)/sourced_sdc/views/lrn_tile_func_slow.sdc
	$(call bundle_refused,sourced_sdc,--tile-sdc $(HANDOFF_BUNDLE_CASES)/sourced_sdc/views,$(HANDOFF_SOURCED))
	mkdir -p $(HANDOFF_BUNDLE_CASES)/missing_view/views
	$(call bundle_refused,missing_view,--top-views $(HANDOFF_BUNDLE_CASES)/missing_view/views,lrn_top_func_slow.lib)
	mkdir -p $(HANDOFF_BUNDLE_CASES)/changed_tile_view/signoff/lrn_top-func
	for run in $(filter-out lrn_top-func,$(HANDOFF_RUNS)); do \
	    ln -s $(abspath $(HANDOFF_SIGNOFF))/$$run $(HANDOFF_BUNDLE_CASES)/changed_tile_view/signoff/$$run; \
	done
	ln -s $(abspath $(HANDOFF_SIGNOFF))/lrn_top-func/parasitics $(HANDOFF_BUNDLE_CASES)/changed_tile_view/signoff/lrn_top-func
	sed -E 's|("build/lrn_tile/views/lrn_tile_slow.lib": *")[0-9a-f]+|\1$(HANDOFF_ZEROS)|' \
	    $(HANDOFF_SIGNOFF)/lrn_top-func/report.json > $(HANDOFF_BUNDLE_CASES)/changed_tile_view/signoff/lrn_top-func/report.json
	$(call bundle_refused,changed_tile_view,--signoff $(HANDOFF_BUNDLE_CASES)/changed_tile_view/signoff,$(HANDOFF_CHANGED))
	mkdir -p $(HANDOFF_BUNDLE_CASES)/zero_arrival/views
	for view in $(abspath $(wildcard $(HANDOFF_TOP_VIEWS)/lrn_top_*)); do \
	    ln -s $$view $(HANDOFF_BUNDLE_CASES)/zero_arrival/views/; \
	done
	rm -f $(HANDOFF_BUNDLE_CASES)/zero_arrival/views/lrn_top_shift_slow.sdc
	sed 's/^\(# budgets count from a mean register arrival of \).* ps$$/\10.0 ps/' \
	    $(HANDOFF_TOP_VIEWS)/lrn_top_shift_slow.sdc > $(HANDOFF_BUNDLE_CASES)/zero_arrival/views/lrn_top_shift_slow.sdc
	$(call bundle_refused,zero_arrival,--top-views $(HANDOFF_BUNDLE_CASES)/zero_arrival/views,$(HANDOFF_ZERO_ARRIVAL))
	@echo "handoff-cases: 4 bad inputs refused"
