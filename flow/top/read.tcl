set build $::env(TOP_BUILD)
set_thread_count 8

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)

# The tile's timing views join once the tile has written them. Until then it is a box without arcs.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
set tile_timed [expr {[info exists ::env(TILE_SLOW_LIB)] && [file exists $::env(TILE_SLOW_LIB)]}]
if {$tile_timed} {
    read_liberty -corner slow $::env(TILE_SLOW_LIB)
    read_liberty -corner fast $::env(TILE_FAST_LIB)
}

# DESIGN
if {$stage_input eq "netlist"} {
    read_verilog $build/synth.v
    link_design lrn_top
} else {
    read_db $build/$stage_input.odb
}
# A stage may time one sign-off mode in place of the flow's constraints.
if {![info exists sdc]} {
    set sdc $::env(TOP_FLOW_SDC)
}
read_sdc $sdc
set_dont_use $::env(DONT_USE_CELLS)

# WIRES
# The kit's clock wire value is far above that of M5, on which the trees run.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set hold_repair_options {}
if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
}

# SIGN-OFF MODES
# Once the tree is built, repairs and reports time the three modes that sign-off times, at SS and FF, each with the
# budgets that its own corner's arrivals give. The first set_mode takes over the flow's mode with its two scenes and
# drops the flow's constraints. Shift counts its budgets from a measured arrival rather than from a reference
# register, so each of its corners is a mode of its own, and the port file measures in the scene that flow_scene
# names. The scenes must exist before the parasitics are estimated or read, which the SDCs then need for their
# arrivals.
set corner_libraries(slow) $::env(SLOW_LIBS)
set corner_libraries(fast) $::env(FAST_LIBS)
if {$tile_timed} {
    lappend corner_libraries(slow) $::env(TILE_SLOW_LIB)
    lappend corner_libraries(fast) $::env(TILE_FAST_LIB)
}
proc define_signoff_scenes {} {
    set_mode func
    set_mode capture
    foreach corner {slow fast} {
        define_scene capture_$corner -mode capture -liberty $::corner_libraries($corner)
    }
    foreach corner {slow fast} {
        set_mode shift_$corner
        define_scene shift_$corner -mode shift_$corner -liberty $::corner_libraries($corner)
    }
    set_mode func
}
proc read_signoff_modes {} {
    read_sdc -mode func constraints/lrn_top_func.sdc
    read_sdc -mode capture constraints/lrn_top_capture.sdc
    foreach corner {slow fast} {
        set ::flow_scene shift_$corner
        read_sdc -mode shift_$corner constraints/lrn_top_shift.sdc
    }
    unset ::flow_scene
}
set signoff_scenes {slow fast capture_slow capture_fast shift_slow shift_fast}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
