# IR DROP MAPS
# Static drop at 1.25 times each workload's power, from the voltage files of the whole sign-off runs.
IR_MAPS := build/ir_maps
IR_MAP_RUNS := $(foreach level,lrn_tile lrn_top,$(foreach workload,func shift,build/signoff/$(level)-$(workload)))
IR_MAP_NAMES := $(foreach run,$(IR_MAP_RUNS),$(foreach rail,VDD VSS,$(subst -,_,$(notdir $(run)))_$(rail)))

.PHONY: ir-maps ir-map-pictures ir-maps-cases
ir-maps:
	python3 scripts/ir_maps.py $(IR_MAP_RUNS) --out $(IR_MAPS)

# The pictures in doc/images are generated here and committed with this script.
ir-map-pictures: ir-maps
	for name in $(IR_MAP_NAMES); do cp $(IR_MAPS)/$$name.png doc/images/ir_$$name.png; done

# BAD INPUTS
# A voltage file cut short and a run folder that is missing must both stop the maps.
ir-maps-cases:
	@mkdir -p $(IR_MAPS)/cases
	! python3 scripts/ir_maps.py tests/cases/ir_maps_cut/lrn_tile-func --out $(IR_MAPS)/cases \
	    2> $(IR_MAPS)/cases/cut.log
	grep -q 'VDD.voltage.csv:7: the last line has no end' $(IR_MAPS)/cases/cut.log
	! python3 scripts/ir_maps.py $(IR_MAPS)/cases/lrn_tile-none --out $(IR_MAPS)/cases \
	    2> $(IR_MAPS)/cases/missing.log
	grep -q 'lrn_tile-none: missing' $(IR_MAPS)/cases/missing.log
	@echo "ir-maps-cases: the maps refused both bad inputs"
