# OWN CHECKS
# What sign-off does not measure: flat timing across the hierarchy, unknown control outputs after reset, the SLVT
# share and the hold buffer area. Each check writes one line to $(CHECKS)/NAME.result.
CHECKS := build/checks
CHECK_TIMEOUT := 1800
SKEW_LIMIT_PS := 100
SLVT_LIMIT_PCT := 35
HOLD_AREA_LIMIT_PCT := 8
OWN_CHECKS := flat_timing reset_x vt_share hold_area

# The top's final layout once it is routed, its latest placed stage until then.
TOP_STAGE_DEFS := $(TOP)/finish.def $(TOP)/route.def $(TOP)/cts.def $(TOP)/place.def
CHECK_TOP_DEF := $(or $(firstword $(wildcard $(TOP_STAGE_DEFS))),$(TOP)/place.def)

# FLAT TIMING
FLAT := $(CHECKS)/flat
FLAT_TILE_NETLIST := $(TILE)/lrn_tile.v
FLAT_TILE_SPEF := $(TILE)/lrn_tile.spef
ifneq ($(wildcard $(TOP)/lrn_top.v),)
FLAT_TOP_NETLIST := $(TOP)/lrn_top.v
FLAT_TOP_SPEF := $(TOP)/lrn_top.spef
FLAT_TOP_PARASITICS := extracted
else
FLAT_TOP_NETLIST := $(FLAT)/lrn_top_placed.v
FLAT_TOP_SPEF := $(FLAT)/lrn_top_estimate.spef
FLAT_TOP_PARASITICS := estimated
endif
FLAT_ENV := FLAT_OUT=$(FLAT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
    FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_DEF=$(CHECK_TOP_DEF) TILE_LEF=$(TILE_LEF)

.PHONY: check-flat check-reset-x check-vt check-hold own-checks check-cases
check-flat: flat-sessions
	FLAT_STEP=verdict $(FLAT_ENV) FLAT_SKEW_LIMIT=$(SKEW_LIMIT_PS) FLAT_RESULT=$(CHECKS)/flat_timing.result \
	    tclsh scripts/flat_timing.tcl

# RESET WITH UNKNOWN STATE
# The RTL always runs, and the netlists where they exist: the top's final one, else its synthesized one, with the
# tile's final netlist.
RESET_X := $(CHECKS)/reset_x
RESET_X_RTL := $(TOP_RTL)
RESET_X_TOP_NETLIST := $(firstword $(wildcard $(TOP)/lrn_top.v $(TOP)/synth.v))
RESET_X_TILE_NETLIST := $(wildcard $(TILE)/lrn_tile.v)
RESET_X_RUNS := rtl $(if $(and $(RESET_X_TOP_NETLIST),$(RESET_X_TILE_NETLIST)),netlist)

# The kit has simulation models for its RVT cells alone. The LVT and SLVT cells behave the same, so their models
# are the RVT ones under the other names.
RESET_X_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
RESET_X_RVT_MODELS := $(wildcard $(RESET_X_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
RESET_X_MODELS := $(RESET_X_RVT_MODELS) $(foreach vt,LVT SLVT,$(patsubst $(RESET_X_MODEL_DIR)/%,$(CHECKS)/models/%,\
    $(subst _RVT_,_$(vt)_,$(RESET_X_RVT_MODELS))))

$(CHECKS)/models/%.v:
	@mkdir -p $(CHECKS)/models
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(findstring _SLVT_,$*),SL,L)/g' \
	    $(RESET_X_MODEL_DIR)/$(subst _SLVT_,_RVT_,$(subst _LVT_,_RVT_,$*)).v > $@

reset-x-netlist: $(RESET_X_MODELS)

check-reset-x: $(addprefix reset-x-,$(RESET_X_RUNS))
	@verdict=PASS; figures=""; \
	for run in $(RESET_X_RUNS); do \
	    log=$(RESET_X)/$$run.log; \
	    unknown=$$(sed -n 's/^X after reset: \([^ ]*\) at.*/\1/p' $$log 2>/dev/null | paste -sd ' ' || true); \
	    if grep -qx 'RESET_X PASS' $$log && grep -qx 'status 0' $$log; then \
	        figures="$$figures $$run no unknown output,"; \
	    else \
	        verdict=FAIL; figures="$$figures $$run unknown: $${unknown:-none named, see $$log},"; \
	    fi; \
	done; \
	note="$(if $(filter netlist,$(RESET_X_RUNS)),scan_out not checked on the stitched netlist,netlist not run)"; \
	echo "reset_x $$verdict$${figures%,} ($$note)" | tee $(CHECKS)/reset_x.result; \
	[ $$verdict = PASS ]

# THRESHOLD SHARE AND HOLD BUFFER AREA
check-vt:
	@mkdir -p $(CHECKS)
	timeout $(CHECK_TIMEOUT) python3 scripts/vt_share.py --tile $(TILE)/finish.def --top $(CHECK_TOP_DEF) \
	    --limit $(SLVT_LIMIT_PCT) --result $(CHECKS)/vt_share.result

check-hold:
	@mkdir -p $(CHECKS)
	timeout $(CHECK_TIMEOUT) python3 scripts/hold_area.py --tile $(TILE)/finish.def --top $(CHECK_TOP_DEF) \
	    --lef $(CELL_LEFS) --limit $(HOLD_AREA_LIMIT_PCT) --result $(CHECKS)/hold_area.result

# ALL CHECKS
# Every check runs even when another fails. A check that ends without its result line has failed.
own-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(foreach name,$(OWN_CHECKS),$(CHECKS)/$(name).result)
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k check-flat check-reset-x check-vt check-hold
	@for name in $(OWN_CHECKS); do \
	    [ -s $(CHECKS)/$$name.result ] || echo "$$name FAIL no result, see its log" > $(CHECKS)/$$name.result; \
	done
	@cat $(foreach name,$(OWN_CHECKS),$(CHECKS)/$(name).result) > $(CHECKS)/results.txt
	@echo; cat $(CHECKS)/results.txt
	@! grep -qv '^[a-z_]* PASS ' $(CHECKS)/results.txt

# BAD INPUTS
# Each check must fail on its bad input under tests/cases, and for the reason that the input was made for.
CASES := $(CHECKS)/cases
CASE_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory CHECKS=$(CASES)
check-cases:
	@mkdir -p $(CASES)
	! python3 scripts/vt_share.py --tile tests/cases/checks_vt_share_slvt.def --limit $(SLVT_LIMIT_PCT) \
	    --result $(CASES)/vt_share.result
	grep -q 'lrn_tile 50.0 %' $(CASES)/vt_share.result
	! python3 scripts/hold_area.py --tile tests/cases/checks_hold_area_unnamed.def --lef $(CELL_LEFS) \
	    --limit $(HOLD_AREA_LIMIT_PCT) --result $(CASES)/hold_area.result
	grep -q 'no cell named hold<N>' $(CASES)/hold_area.result
	! $(CASE_MAKE) check-reset-x RESET_X_TILE_NETLIST= \
	    RESET_X_RTL="$(subst rtl/top_lane_out.sv,tests/cases/checks_reset_x_no_reset.sv,$(TOP_RTL))"
	grep -q 'rtl unknown: lane_valid ' $(CASES)/reset_x.result
	! $(CASE_MAKE) check-flat FLAT_TILE_NETLIST=tests/cases/checks_flat_tile_stub.v
	grep -q 'u_tile0 holds no register' $(CASES)/flat/func_slow.log
	@echo "check-cases: every check failed on its bad input"

# BUFFER GROUPS
# Repair, hold, port and clock buffers of both levels by instance name, with where each group's cells end. A record
# of the layout, not a check with a limit; it fails on a netlist whose cells do not carry the repairs' names, and
# buffer-groups-cases gives it a netlist without hold names and one without repair names.
.PHONY: buffer-groups buffer-groups-cases
buffer-groups:
	@mkdir -p $(CHECKS)
	python3 scripts/buffer_groups.py $(TILE)/lrn_tile.v --top lrn_tile | tee $(CHECKS)/buffer_groups_tile.txt
	python3 scripts/buffer_groups.py $(TOP)/lrn_top.v --top lrn_top --block-lef $(TILE_LEF) \
	    | tee $(CHECKS)/buffer_groups_top.txt

buffer-groups-cases:
	! python3 scripts/buffer_groups.py tests/cases/buffer_groups_no_hold.v --top lrn_top
	! python3 scripts/buffer_groups.py tests/cases/buffer_groups_no_repair.v --top lrn_top --placed
	@echo "buffer-groups-cases: both bad inputs refused"
