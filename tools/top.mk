# TOP STAGES
# Each stage script reads the checkpoint of the stage before and writes its own.
build/lrn_top/%.odb: build/lrn_top/stamps/%.sha
	@mkdir -p build/lrn_top/logs
	$(PNR) flow/top/$*.tcl > build/lrn_top/logs/$*.log 2>&1 || (tail -30 build/lrn_top/logs/$*.log; exit 1)

build/lrn_top/place.def build/lrn_top/scan_chains.txt: build/lrn_top/place.odb ;

build/lrn_top/finish.def build/lrn_top/lrn_top.v build/lrn_top/lrn_top.spef build/lrn_top/lrn_top.lef: build/lrn_top/finish.odb ;

# Each mode and corner has a session of its own, which writes the timing view and the SDC as held (stem MODE_CORNER).
build/lrn_top/views/lrn_top_%.lib build/lrn_top/views/lrn_top_%.sdc: build/lrn_top/stamps/views.sha
	@mkdir -p build/lrn_top/views build/lrn_top/logs
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) TOP_VIEWS=build/lrn_top/views \
	    $(PNR) flow/top/views.tcl > build/lrn_top/logs/views_$*.log 2>&1 \
	    || (tail -30 build/lrn_top/logs/views_$*.log; exit 1)

# The router writes the GDS, with the kit's cells and the tile's own GDS merged in.
build/lrn_top/lrn_top.gds: build/lrn_top/stamps/gds.sha
	@mkdir -p build/lrn_top/logs
	GDS_DESIGN=build/lrn_top/finish.odb GDS_OUT=$@ CELL_GDS="$(CELL_GDS) $(TILE_GDS)" $(PNR) tools/gds.tcl \
	    > build/lrn_top/logs/gds.log 2>&1 || (tail -30 build/lrn_top/logs/gds.log; exit 1)

# The grid analysis of the floorplan, with the tiles' estimated power, before the grid is frozen.
build/lrn_top/reports/ir_pdn.txt: build/lrn_top/stamps/ir.sha
	@mkdir -p build/lrn_top/logs build/lrn_top/reports
	TOP_IR_STAGE=pdn $(PNR) flow/top/ir.tcl > build/lrn_top/logs/ir_pdn.log 2>&1 \
	    || (tail -30 build/lrn_top/logs/ir_pdn.log; exit 1)
	grep -A9 "IR report" build/lrn_top/logs/ir_pdn.log > $@
