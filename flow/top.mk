# TOP
TOP := build/lrn_top
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lrn_top.json"))["files"]))')
TOP_SDC := constraints/lrn_top_func.sdc constraints/lrn_top_shift.sdc constraints/lrn_top_capture.sdc \
    constraints/lrn_top_flow.sdc constraints/lrn_top_ports.sdc
TOP_STAGES := floorplan pins pdn scan place cts route eco finish

# The tiles enter as their abstract and their timing views, which every stage of the top waits for. Only the early
# synthesis of continuous integration, which builds no tile, sets TILE_VIEWS empty and keeps the tile an untimed box.
TILE_LEF ?= $(TILE)/lrn_tile.lef
TILE_SLOW_LIB ?= $(TILE)/views/lrn_tile_slow.lib
TILE_FAST_LIB ?= $(TILE)/views/lrn_tile_fast.lib
TILE_TYPICAL_LIB ?= $(TILE)/views/lrn_tile_typical.lib
TILE_GDS ?= $(TILE)/lrn_tile.gds
TILE_VIEWS ?= $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
export TILE_LEF TILE_SLOW_LIB TILE_FAST_LIB TILE_TYPICAL_LIB TILE_GDS
export TOP_BUILD := $(TOP)
export TOP_FLOW_SDC := constraints/lrn_top_flow.sdc

# Synthesis keeps each tile a box, timed by its view where one exists. The settings are private, so that the tile's
# own synthesis, a prerequisite here, does not inherit them.
RTL_lrn_top := $(TOP_RTL)
$(TOP)/synth.v: private export BLACKBOXES := lrn_tile
$(TOP)/synth.v: private export KEEP_MODULES := top_column
$(TOP)/synth.v: private export BLOCK_LIBS := $(filter %_slow.lib,$(TILE_VIEWS))

# Each stage's inputs: the checkpoint of the stage before, its scripts and the constraints it reads.
top_read := flow/top/read.tcl $(ROUTER_SETTINGS) $(TOP_SDC) $(TILE_LEF) $(TILE_VIEWS)
top_inputs_synth := $(TOP_RTL) $(TOP_SDC) $(TILE_VIEWS) tools/synth.tcl
top_inputs_floorplan := $(TOP)/synth.v flow/top/floorplan.tcl $(top_read)
top_inputs_pins := $(TOP)/floorplan.odb flow/top/pins.tcl $(top_read)
top_inputs_pdn := $(TOP)/pins.odb flow/top/pdn.tcl flow/top/bumps.tcl $(top_read)
top_inputs_scan := $(TOP)/pdn.odb flow/top/scan.tcl flow/scan/swap.tcl $(top_read)
top_inputs_place := $(TOP)/scan.odb flow/top/place.tcl flow/scan/stitch.tcl $(top_read)
top_inputs_cts := $(TOP)/place.odb flow/top/cts.tcl $(top_read)
top_inputs_route := $(TOP)/cts.odb flow/top/route.tcl $(top_read)
top_inputs_eco := $(TOP)/route.odb flow/top/eco.tcl $(top_read)
top_inputs_finish := $(TOP)/eco.odb flow/top/finish.tcl $(top_read)
top_inputs_ir := $(TOP)/pdn.odb flow/top/ir.tcl $(top_read)
top_inputs_gds := $(TOP)/finish.odb $(TILE_GDS)
top_inputs_views := $(TOP)/finish.odb $(TOP)/lrn_top.spef flow/top/views.tcl $(TOP_SDC) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) \
    $(TILE_TYPICAL_LIB)
top_inputs_pictures := $(TOP)/place.def $(TOP)/finish.def flow/top/pictures.tcl $(TILE_LEF)

# CONTENT STAMPS
$(TOP)/stamps/%.sha: FORCE
	@scripts/content_stamp.sh $@ $(top_inputs_$*)

# Built inputs, the tile's included, are made first: a stamp of a missing file fails.
$(foreach step,synth $(TOP_STAGES) ir gds views pictures,$(eval $(TOP)/stamps/$(step).sha: $(filter $(TOP)/% $(TILE)/%,$(top_inputs_$(step)))))

# STAGE TARGETS
.PHONY: top-synth $(addprefix top-,$(TOP_STAGES)) top-ir top-gds top-views top-pictures top top-ci top-early top-check
top-synth: $(TOP)/synth.v
$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(TOP)/$(stage).odb))
top-ir: $(TOP)/reports/ir_pdn.txt
top-gds: $(TOP)/lrn_top.gds
top-views: $(foreach mode,func shift capture,$(foreach corner,slow typical fast,\
    $(TOP)/views/lrn_top_$(mode)_$(corner).lib $(TOP)/views/lrn_top_$(mode)_$(corner).sdc))
top-pictures: $(TOP)/reports/layout.png
top: top-gds top-views top-pictures

# Continuous integration stops after placement, its own checks and the early sign-off.
top-ci: top-place top-check top-early

top-early: $(TOP)/place.def
	signoff run signoff/lrn_top.toml --early $(TOP)/place.def

top-check: $(TOP)/place.def $(TOP)/scan_chains.txt $(TILE)/place.def $(TILE)/scan_chains.txt
	python3 scripts/check_floorplan.py lrn_tile lrn_top

# PICTURES
# The router draws no pictures, so the congestion map of the placement and the layout are drawn by OpenROAD's
# viewer from the DEF files.
$(TOP)/reports/layout.png $(TOP)/reports/place_congestion.png &: $(TOP)/stamps/pictures.sha
	@mkdir -p $(TOP)/logs $(TOP)/reports
	PICTURE=congestion QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/pictures.tcl \
	    > $(TOP)/logs/picture_congestion.log 2>&1 || (tail -20 $(TOP)/logs/picture_congestion.log; exit 1)
	PICTURE=layout QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/pictures.tcl \
	    > $(TOP)/logs/picture_layout.log 2>&1 || (tail -20 $(TOP)/logs/picture_layout.log; exit 1)

# The documents carry both pictures at 700 pixels wide.
doc/images/lrn_top_layout.png: $(TOP)/reports/layout.png
	convert $< -resize 700x -colors 128 $@

doc/images/lrn_top_congestion.png: $(TOP)/reports/place_congestion.png
	convert $< -resize 700x -colors 128 $@

.PHONY: doc-images
doc-images: doc/images/lrn_top_layout.png doc/images/lrn_top_congestion.png
