# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each proof runs in the real path
# of its folder under build/eqcheck, with the reference, the netlist and the hints in in/ below it.
EQCHECK := eqcheck
EQ := build/eqcheck
EQCHECK_THREADS := 4
EQCHECK_BUDGET := 300
EQCHECK_TIMEOUT := 420

# Scan flops shift only while scan_en is high, and the stitched scan outputs have no counterpart in the RTL.
EQCHECK_JOB := $(addprefix --lib ,$(SLOW_LIBS)) --constant scan_en=0 --remove-port scan_out \
    --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)

# $(1) folder, $(2) level, $(3) RTL, $(4) reference options
define eqcheck_reference
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(4) --remove-port scan_out -o $(1)/in/ref.v \
    --findings $(1)/in/ref.findings $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
endef

# $(1) folder, $(2) level, $(3) RTL
# The synthesis script runs again with its inner stages written out. The checker takes the stages as hints
# only, and proves nothing from them.
define eqcheck_stages
mkdir -p $(1)/synth
EQCHECK_STAGES=$(1)/in/stages $(SYNTH) tools/eqcheck_stages.tcl $(2) $(1)/synth/synth.v constraints/$(2)_func.sdc \
    $(3) > $(1)/synth/synth.log 2>&1 || (tail -20 $(1)/synth/synth.log; exit 1)
endef

# $(1) folder
# Only exit 0 with its verdict passes: 1 is a difference, 2 no answer within the budget, and above that the job
# or a design was refused.
eqcheck_run = cd -P $(1) || exit 1; rm -f status run.log report.json; status=0; \
    timeout $(EQCHECK_TIMEOUT) $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; echo $$status > status
eqcheck_verdict = sed -n "s/^.*\] Verdict: /$(2): /p" $(1)/run.log; echo "$(2): exit $$(cat $(1)/status)"
eqcheck_passed = test "$$(cat $(1)/status)" = 0 && grep -q "\] Verdict: EQUIVALENT (exit 0)" $(1)/run.log

.PHONY: tile-equiv tile-final-equiv top-equiv equiv-cases

# TILE
# The placed netlist, with its scan chains stitched, against the tile's RTL.
tile-equiv: $(TILE)/place.v
	$(call eqcheck_reference,$(EQ)/lrn_tile,lrn_tile,$(RTL_lrn_tile))
	$(call eqcheck_stages,$(EQ)/lrn_tile,lrn_tile,$(RTL_lrn_tile))
	python3 tools/eqcheck_job.py --top lrn_tile --netlist $< --folder $(EQ)/lrn_tile --clock clk --hints stages \
	    $(EQCHECK_JOB)
	$(call eqcheck_run,$(EQ)/lrn_tile)
	@$(call eqcheck_verdict,$(EQ)/lrn_tile,lrn_tile)
	@$(call eqcheck_passed,$(EQ)/lrn_tile) || (tail -20 $(EQ)/lrn_tile/run.log; exit 1)

# The final netlist, which the top instantiates, with the reference and stages of the placed one.
tile-final-equiv: $(TILE)/lrn_tile.v tile-equiv
	rm -rf $(EQ)/lrn_tile_final && mkdir -p $(EQ)/lrn_tile_final
	cp -r $(EQ)/lrn_tile/in $(EQ)/lrn_tile_final/
	python3 tools/eqcheck_job.py --top lrn_tile --netlist $< --folder $(EQ)/lrn_tile_final --clock clk \
	    --hints stages $(EQCHECK_JOB)
	$(call eqcheck_run,$(EQ)/lrn_tile_final)
	@$(call eqcheck_verdict,$(EQ)/lrn_tile_final,lrn_tile final)
	@$(call eqcheck_passed,$(EQ)/lrn_tile_final) || (tail -20 $(EQ)/lrn_tile_final/run.log; exit 1)

# TOP
# Each tile is a box, compared at its pins, so the top's proof holds for the chip together with the tile's own.
# The stages did not shorten this proof, so none are written.
top-equiv: $(TOP)/lrn_top.v
	$(call eqcheck_reference,$(EQ)/lrn_top,lrn_top,$(RTL_lrn_top),--blackbox lrn_tile)
	python3 tools/eqcheck_job.py --top lrn_top --netlist $< --folder $(EQ)/lrn_top \
	    --clock core_clk --clock apb_clk --clock scan_clk $(EQCHECK_JOB)
	$(call eqcheck_run,$(EQ)/lrn_top)
	@$(call eqcheck_verdict,$(EQ)/lrn_top,lrn_top)
	@$(call eqcheck_passed,$(EQ)/lrn_top) || (tail -20 $(EQ)/lrn_top/run.log; exit 1)

# FAILING CASES
# The placed tile with one gate's inputs exchanged must end with a difference (exit 1), a budget too short for
# the proof with no answer (exit 2), and neither may pass. A missing netlist must stop the job's generator.
EQ_CASES := $(EQ)/cases

# $(1) case, $(2) netlist, $(3) budget
define eqcheck_case
rm -rf $(EQ_CASES)/$(1) && mkdir -p $(EQ_CASES)/$(1)
cp -r $(EQ)/lrn_tile/in $(EQ_CASES)/$(1)/
python3 tools/eqcheck_job.py --top lrn_tile --netlist $(2) --folder $(EQ_CASES)/$(1) --clock clk --hints stages \
    $(EQCHECK_JOB) --budget $(3)
$(call eqcheck_run,$(EQ_CASES)/$(1))
@$(call eqcheck_verdict,$(EQ_CASES)/$(1),$(1))
@if $(call eqcheck_passed,$(EQ_CASES)/$(1)); then echo "equiv-cases: $(1) passed"; exit 1; fi
endef

equiv-cases: tile-equiv
	@mkdir -p $(EQ_CASES)
	sed -f tests/cases/equiv_broken_gate.sed $(TILE)/place.v > $(EQ_CASES)/broken_gate.v
	@if cmp -s $(TILE)/place.v $(EQ_CASES)/broken_gate.v; then echo "equiv-cases: the sed script changed nothing"; \
	    exit 1; fi
	$(call eqcheck_case,broken_gate,$(EQ_CASES)/broken_gate.v,$(EQCHECK_BUDGET))
	test "$$(cat $(EQ_CASES)/broken_gate/status)" = 1
	@grep -m 5 "diagnosis: suspect" $(EQ_CASES)/broken_gate/run.log | sed "s/^.*\] /broken_gate: /"
	$(call eqcheck_case,no_answer,$(TILE)/place.v,1)
	test "$$(cat $(EQ_CASES)/no_answer/status)" = 2
	rm -rf $(EQ_CASES)/missing && mkdir -p $(EQ_CASES)/missing
	cp -r $(EQ)/lrn_tile/in $(EQ_CASES)/missing/
	if python3 tools/eqcheck_job.py --top lrn_tile --netlist $(EQ_CASES)/missing/place.v --folder $(EQ_CASES)/missing \
	    --clock clk $(EQCHECK_JOB) 2> $(EQ_CASES)/missing/refusal.log; then exit 1; fi
	@sed "s/^/missing: /" $(EQ_CASES)/missing/refusal.log
	@echo "equiv-cases: 3 bad inputs fail"
