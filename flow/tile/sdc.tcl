# One mode and corner a session, so that the reference register is the one nearest the mean arrival at this corner.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count 4
foreach lib $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_db build/lrn_tile/finish.odb

# CONSTRAINTS
# The port file picks the register nearest the mean clock arrival while it is read, so the parasitics come before
# the SDC, as in sign-off. They are read again after it, because the timer keeps the nets it has already reduced
# and would not see the SDC's set_load otherwise. The ports' driving cell is left out, because in the top the tile's
# inputs are driven by the top's own cells.
read_spef build/lrn_tile/lrn_tile.spef
set clock_tree_built 1
set port_drivers 0
read_sdc constraints/lrn_tile_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef build/lrn_tile/lrn_tile.spef

# Without a reference pin the port budgets would count from the ideal clock edge, not from the mean arrival that
# sign-off times them against, so the session stops instead of writing such an SDC.
if {"-reference_pin" ni $outside} {
    error "sdc: lrn_tile_$mode has port budgets without a reference register ($outside)"
}

# HAND-OFF SDC
# Written as the timer holds it, so the reference register is a plain pin and the file sources nothing.
file mkdir build/lrn_tile/views
write_sdc -map_hpins build/lrn_tile/views/lrn_tile_${mode}_$corner.sdc
