# TOOLS
SYNTH := gatesyn
PNR := laypnr -exit

# SYNTHESIS
# Either level: RTL_<level> lists its sources, and constraints/<level>_func.sdc times it.
build/%/synth.v: build/%/stamps/synth.sha
	@mkdir -p build/$*/logs
	$(SYNTH) tools/synth.tcl $* $@ constraints/$*_func.sdc $(RTL_$*) > build/$*/logs/synth.log 2>&1 \
	    || (tail -20 build/$*/logs/synth.log; exit 1)

# TILE STAGES
# Each stage script reads the checkpoint of the stage before and writes its own.
build/lrn_tile/%.odb: build/lrn_tile/stamps/%.sha
	@mkdir -p build/lrn_tile/logs
	$(PNR) flow/tile/$*.tcl > build/lrn_tile/logs/$*.log 2>&1 || (tail -30 build/lrn_tile/logs/$*.log; exit 1)

build/lrn_tile/place.def build/lrn_tile/place.v build/lrn_tile/scan_chains.txt: build/lrn_tile/place.odb ;

build/lrn_tile/finish.def build/lrn_tile/lrn_tile.v build/lrn_tile/lrn_tile.spef build/lrn_tile/lrn_tile.lef: build/lrn_tile/finish.odb ;

# Each corner's timing view is written in a session of its own.
build/lrn_tile/views/lrn_tile_%.lib: build/lrn_tile/stamps/views.sha
	@mkdir -p build/lrn_tile/views build/lrn_tile/logs
	VIEW_CORNER=$* $(PNR) flow/tile/views.tcl > build/lrn_tile/logs/views_$*.log 2>&1 \
	    || (tail -30 build/lrn_tile/logs/views_$*.log; exit 1)

# Each mode and corner's hand-off SDC is written in a session of its own (stem MODE_CORNER).
build/lrn_tile/views/lrn_tile_%.sdc: build/lrn_tile/stamps/sdc.sha
	@mkdir -p build/lrn_tile/views build/lrn_tile/logs
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) $(PNR) flow/tile/sdc.tcl \
	    > build/lrn_tile/logs/sdc_$*.log 2>&1 || (tail -30 build/lrn_tile/logs/sdc_$*.log; exit 1)

# The router writes the GDS, with the kit's cells merged in.
build/lrn_tile/lrn_tile.gds: build/lrn_tile/stamps/gds.sha
	@mkdir -p build/lrn_tile/logs
	GDS_DESIGN=build/lrn_tile/finish.odb GDS_OUT=$@ $(PNR) tools/gds.tcl > build/lrn_tile/logs/gds.log 2>&1 \
	    || (tail -30 build/lrn_tile/logs/gds.log; exit 1)
