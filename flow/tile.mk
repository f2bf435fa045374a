# KIT
# The platform lies where the machine installs the flow, unless the environment says otherwise.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Synthesis maps every flop to RVT, the first threshold, so that each has a scan twin of the same threshold. The
# clock tree takes SLVT buffers of its own choice, and repair may move any cell to LVT or SLVT.
KIT_VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS),\
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
vt_tag = $(patsubst %VT,%,$(1))

export SLOW_LIBS := $(strip $(call kit_libs,SS))
export FAST_LIBS := $(strip $(call kit_libs,FF))
export TYPICAL_LIBS := $(strip $(call kit_libs,TT))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export CELL_GDS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export PLATFORM_DIR

# Small cells crowd the pins, and DFFHQx4 has no scan twin. Plain flops stay RVT and at most x2, so that each has
# an SDFH of the same threshold and drive.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx3_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
export SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

# Settings of the router that OpenROAD lacks, which the layout scripts source where this names them
export ROUTER_SETTINGS := tools/router.tcl

# TILE
TILE := build/lrn_tile
RTL_lrn_tile := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lrn_tile.json"))["files"]))')
TILE_SDC := constraints/lrn_tile_func.sdc constraints/lrn_tile_shift.sdc constraints/lrn_tile_capture.sdc \
    constraints/lrn_tile_ports.sdc
TILE_STAGES := floorplan pdn scan place cts route finish
TILE_CORNERS := slow typical fast
TILE_MODES := func shift capture

# Each stage's inputs: the checkpoint of the stage before, its script and the constraints it reads.
tile_inputs_synth := $(RTL_lrn_tile) $(TILE_SDC) tools/synth.tcl
tile_inputs_floorplan := $(TILE)/synth.v $(TILE_SDC) flow/tile/floorplan.tcl flow/tile/read.tcl
tile_inputs_pdn := $(TILE)/floorplan.odb flow/tile/pdn.tcl flow/tile/read.tcl
tile_inputs_scan := $(TILE)/pdn.odb flow/tile/scan.tcl flow/scan/swap.tcl flow/tile/read.tcl
tile_inputs_place := $(TILE)/scan.odb $(TILE_SDC) flow/tile/place.tcl flow/scan/stitch.tcl flow/tile/read.tcl
tile_inputs_cts := $(TILE)/place.odb $(TILE_SDC) flow/tile/cts.tcl flow/tile/read.tcl
tile_inputs_route := $(TILE)/cts.odb $(TILE_SDC) flow/tile/route.tcl flow/tile/read.tcl
tile_inputs_finish := $(TILE)/route.odb $(TILE_SDC) flow/tile/finish.tcl flow/tile/read.tcl
tile_inputs_views := $(TILE)/finish.odb $(TILE)/lrn_tile.spef constraints/lrn_tile_flow.sdc \
    constraints/lrn_tile_ports.sdc flow/tile/views.tcl
tile_inputs_sdc := $(TILE)/finish.odb $(TILE)/lrn_tile.spef $(TILE_SDC) flow/tile/sdc.tcl
tile_inputs_gds := $(TILE)/finish.odb tools/gds.tcl

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage is remade from the first changed one.
$(TILE)/stamps/%.sha: FORCE
	@scripts/content_stamp.sh $@ $(tile_inputs_$*)

# Inputs that are built come first.
$(foreach step,synth $(TILE_STAGES) views sdc gds,\
    $(eval $(TILE)/stamps/$(step).sha: $(filter $(TILE)/%,$(tile_inputs_$(step)))))

FORCE:

# STAGE TARGETS
.PHONY: tile-synth $(addprefix tile-,$(TILE_STAGES)) tile-views tile-sdc tile-gds tile tile-ci tile-early
tile-synth: $(TILE)/synth.v
$(foreach stage,$(TILE_STAGES),$(eval tile-$(stage): $(TILE)/$(stage).odb))
tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE)/views/lrn_tile_$(corner).lib)
tile-sdc: $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS),$(TILE)/views/lrn_tile_$(mode)_$(corner).sdc))
tile-gds: $(TILE)/lrn_tile.gds
tile: tile-views tile-sdc tile-gds

# Continuous integration stops after the placement's own checks and the early sign-off.
tile-ci: tile-place tile-early

tile-early: $(TILE)/place.def
	signoff run signoff/lrn_tile.toml --early $(TILE)/place.def
