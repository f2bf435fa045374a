# One corner a session: with several corners loaded, a fast view takes slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
set_thread_count 4
foreach lib $::env($libraries) {
    read_liberty $lib
}
read_db build/lrn_tile/finish.odb

# CONSTRAINTS
# The view is written without the ports' driving cell, which the top's own drivers replace.
set clock_tree_built 1
set port_drivers 0
read_sdc constraints/lrn_tile_flow.sdc
read_spef build/lrn_tile/lrn_tile.spef

# TIMING VIEW
file mkdir build/lrn_tile/views
write_timing_model -library_name lrn_tile_$corner -cell_name lrn_tile build/lrn_tile/views/lrn_tile_$corner.lib
