# OWN CHECKS ON THE TEAM TOOLS
# Flat timing runs in laypnr's timer, one session for each mode and corner, and the reset run on Poppy in four
# states. The checks themselves and their verdicts are in scripts/checks.mk.

# FLAT TIMING
# A session that fails leaves no figures, so the verdict fails on it.
.PHONY: flat-sessions
flat-sessions:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@if [ $(FLAT_TOP_PARASITICS) = estimated ]; then \
	    echo "flat timing: top netlist and estimated parasitics from $(CHECK_TOP_DEF)"; \
	    FLAT_STEP=estimate FLAT_LIBS="$(SLOW_LIBS)" $(FLAT_ENV) timeout $(CHECK_TIMEOUT) \
	        $(PNR) scripts/flat_timing.tcl > $(FLAT)/estimate.log 2>&1 || { tail -5 $(FLAT)/estimate.log; exit 1; }; \
	fi
	@for mode in func shift capture; do \
	    for corner in slow fast; do \
	        if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	        echo "flat timing: $$mode $$corner"; \
	        FLAT_STEP=timing FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" $(FLAT_ENV) \
	            timeout $(CHECK_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 \
	            || { tail -3 $(FLAT)/$${mode}_$$corner.log; rm -f $(FLAT)/$${mode}_$$corner.txt; }; \
	    done; \
	done

# RESET WITH UNKNOWN STATE
# Each run records its exit status in its log, where check-reset-x reads it. The stitched chains end on datapath
# flops in the netlist, so scan_out is checked on the RTL alone.
RESET_X_SIM := poppy sim --threads 2 --top reset_x_tb -nospecify

.PHONY: reset-x-rtl reset-x-netlist
reset-x-rtl:
	@mkdir -p $(RESET_X)
	status=0; timeout $(CHECK_TIMEOUT) $(RESET_X_SIM) tests/reset_x_tb.sv $(RESET_X_RTL) \
	    $(addprefix -v ,$(RESET_X_RVT_MODELS)) > $(RESET_X)/rtl.log 2>&1 || status=$$?; \
	    echo "status $$status" >> $(RESET_X)/rtl.log

reset-x-netlist:
	@mkdir -p $(RESET_X)
	status=0; timeout $(CHECK_TIMEOUT) $(RESET_X_SIM) -G CHECK_SCAN_OUT=0 tests/reset_x_tb.sv $(RESET_X_TOP_NETLIST) \
	    $(RESET_X_TILE_NETLIST) $(addprefix -v ,$(RESET_X_MODELS)) > $(RESET_X)/netlist.log 2>&1 || status=$$?; \
	    echo "status $$status" >> $(RESET_X)/netlist.log
