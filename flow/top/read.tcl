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
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
