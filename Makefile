# L1 load-return network: RTL, benches, both levels' flows and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

# LEVELS
include flow/tile.mk
include flow/top.mk

# TOOLS
include tools/tools.mk
include tools/top.mk
include tools/unit.mk
include tools/checks.mk
include tools/chain_sim.mk
include tools/equivalence.mk

# OWN CHECKS
include scripts/checks.mk

# HAND-OFF VIEWS
include scripts/handoff_chains.mk
include scripts/ir_maps.mk
include scripts/handoff.mk

# PROTOCOL MODELS (outside CI)
include protocol/protocol.mk

# BENCH AND FUNCTION
# The top bench tests every tile where it stands; mutants and coverage draw over all modules from the top's run.
CI_OUT := build/signoff/ci
.PHONY: bench function
bench:
	signoff run signoff/lrn_top.toml --only lock,design,bench -j 4 --out $(CI_OUT)/lrn_top.bench
	signoff run signoff/lrn_tile.toml --only lock,design,bench -j 4 --out $(CI_OUT)/lrn_tile.bench

function:
	signoff run signoff/lrn_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/lrn_top
	signoff run signoff/lrn_tile.toml --only lock,design,bench -j 4 --out $(CI_OUT)/lrn_tile

# EARLY SIGN-OFF OF THE TOP
# CI does not place the top, so its constraints are held early against the synthesized netlist, whose tiles are
# untimed boxes since CI builds no tile views.
.PHONY: top-early-synth
top-early-synth:
	$(MAKE) --no-print-directory $(TOP)/synth.v TILE_VIEWS=
	signoff run signoff/lrn_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/lrn_top.early

# FLOORPLAN AND SCAN TARGETS
# The placed tile is held to its targets; a top with a flipped tile must fail the same check.
FLOORPLAN_KIT_LEFS := $(filter-out %_SRAM_1x_220121a.lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
FLOORPLAN_CASE_LEFS := tests/cases/floorplan_tile_outline.lef $(FLOORPLAN_KIT_LEFS)
.PHONY: floorplan-check
floorplan-check: $(TILE)/place.def
	python3 scripts/check_floorplan.py lrn_tile $(addprefix --lef ,$(FLOORPLAN_KIT_LEFS))
	! python3 scripts/check_floorplan.py lrn_top --def tests/cases/floorplan_top_flipped_tile.def \
	    --chains tests/cases/floorplan_top_flipped_tile_chains.txt $(addprefix --lef ,$(FLOORPLAN_CASE_LEFS))

# SIGN-OFF
# The tile's two runs go beside the top's layout, which needs only the tile's views, and each top run waits for the
# tile's run of its workload, whose power it takes. The own checks and the chain simulation need only the final
# netlists, so they run beside the top's runs. Threads are pinned: at most 8 for a layout, 4 for a tile run and 5
# for a top run, so that no phase asks for more than the 15 cores.
# RELEASE=1 applies the release bars, under which an open item fails; a release compares its figures with
# runs/signoff.csv and writes none, so it replaces --record.
# Each run's constraint audit sessions are printed with their minutes against the time-out (make audit-minutes),
# also after a run that failed, so that every run shows its headroom.
SIGNOFF_MAKE := $(MAKE) --no-print-directory -j 4
SIGNOFF_BARS := $(if $(filter 1,$(RELEASE)),--release,--record)
.PHONY: signoff signoff-tile-func signoff-tile-shift signoff-top-func signoff-top-shift signoff-own
signoff:
	status=0; $(SIGNOFF_MAKE) signoff-top-func signoff-top-shift signoff-own || status=$$?; \
	    $(MAKE) --no-print-directory audit-minutes || status=1; exit $$status

signoff-tile-func signoff-tile-shift: signoff-tile-%: tile
	signoff run signoff/lrn_tile.toml -j 4 -D workload=$* $(SIGNOFF_BARS)

signoff-top-func: top signoff-tile-func
	signoff run signoff/lrn_top.toml -j 5 -D workload=func $(SIGNOFF_BARS)

signoff-top-shift: top signoff-tile-shift
	signoff run signoff/lrn_top.toml -j 5 -D workload=shift $(SIGNOFF_BARS)

signoff-own: tile top
	$(MAKE) --no-print-directory own-checks chain-sim-tile chain-sim-top

# AUDIT MINUTES
# The minutes of each audit session of the four sign-off runs, against the time-out that the configurations'
# patience gives; it fails on a session that did not finish or took more than two thirds of its time-out.
# audit-minutes-cases gives it a session that stopped and a run without one, and each must fail.
SIGNOFF_RUNS := build/signoff
.PHONY: audit-minutes audit-minutes-cases
audit-minutes:
	python3 scripts/audit_minutes.py \
	    --config signoff/lrn_tile.toml $(SIGNOFF_RUNS)/lrn_tile-func $(SIGNOFF_RUNS)/lrn_tile-shift \
	    --config signoff/lrn_top.toml $(SIGNOFF_RUNS)/lrn_top-func $(SIGNOFF_RUNS)/lrn_top-shift

audit-minutes-cases:
	! python3 scripts/audit_minutes.py --config signoff/lrn_top.toml tests/cases/audit_minutes_unfinished
	! python3 scripts/audit_minutes.py --config signoff/lrn_top.toml tests/cases/audit_minutes_no_session
	@echo "audit-minutes-cases: both bad inputs refused"

# QUERY TIME
# A measurement for the record of the audit's time, not a check: the timer's query from and to single ports of the
# top in each mode at SS, on the layout of a top sign-off run, one session a mode at one thread, side by side. The
# variant shift_open reads the shift SDC without its false path from the bank inputs, generated into the build
# folder, so that the cost of that exception can be told from the cost of a query.
QUERY_RUN := build/signoff/lrn_top-func
QUERY_TIME := build/query_time
QUERY_MODES := func shift shift_open capture
.PHONY: query-time
query-time: $(addprefix $(QUERY_TIME)/,$(addsuffix .tsv,$(QUERY_MODES)))
	@for mode in $(QUERY_MODES); do echo "== $$mode"; grep -v '^query' $(QUERY_TIME)/$$mode.tsv; done

$(QUERY_TIME)/shift_open/lrn_top_shift.sdc: constraints/lrn_top_shift.sdc constraints/lrn_top_ports.sdc
	@mkdir -p $(@D)
	cp constraints/lrn_top_ports.sdc $(@D)/
	{ echo "# Generated by make query-time from constraints/lrn_top_shift.sdc, without the bank inputs' false path"; \
	  sed '/^set_false_path -from $$bank_inputs/,/bank_signed}]$$/d' constraints/lrn_top_shift.sdc; } > $@
	! grep -q set_false_path $@

$(QUERY_TIME)/%.tsv: scripts/query_time.tcl
	@mkdir -p $(@D)
	QT_RUN=$(QUERY_RUN) QT_MODE=$(firstword $(subst _, ,$*)) QT_OUT=$@ QT_TILE_LIB=$(TILE)/views/lrn_tile_slow.lib \
	    QT_SDC=$(if $(findstring _open,$*),$(QUERY_TIME)/shift_open/lrn_top_shift.sdc,constraints/lrn_top_$*.sdc) \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -no_init -threads 1 -exit scripts/query_time.tcl \
	    > $(QUERY_TIME)/$*.log 2>&1 || { tail -5 $(QUERY_TIME)/$*.log; rm -f $@; exit 1; }

$(QUERY_TIME)/shift_open.tsv: $(QUERY_TIME)/shift_open/lrn_top_shift.sdc

# CONTINUOUS INTEGRATION
# Make stops at the first failing step, so reaching the last line means that every step passed.
CI_STEPS := function unit tile-ci equiv-cases top-early-synth floorplan-check audit-minutes-cases buffer-groups-cases
.PHONY: ci
ci:
	@for step in $(CI_STEPS); do \
	    echo "== ci: $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; echo "0 passed, 1 failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
