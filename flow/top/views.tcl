# One corner a session: with several corners loaded, a fast view takes slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set build $::env(TOP_BUILD)
set_thread_count 8
foreach lib $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_liberty $::env([dict get {slow TILE_SLOW_LIB typical TILE_TYPICAL_LIB fast TILE_FAST_LIB} $corner])
read_db $build/finish.odb

# CONSTRAINTS
# The view is of the functional mode, written without the ports' driving cell, which the chip's drivers replace.
set clock_tree_built 1
set port_drivers 0
read_sdc constraints/lrn_top_func.sdc
read_spef $build/lrn_top.spef

# TIMING VIEW
file mkdir $build/views
write_timing_model -library_name lrn_top_$corner -cell_name lrn_top $build/views/lrn_top_$corner.lib
