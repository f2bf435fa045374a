# One corner and mode a session: with several corners loaded, a fast view takes slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set build $::env(TOP_BUILD)
set views [expr {[info exists ::env(TOP_VIEWS)] ? $::env(TOP_VIEWS) : "$build/views"}]
set_thread_count 4
foreach lib $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_liberty $::env([dict get {slow TILE_SLOW_LIB typical TILE_TYPICAL_LIB fast TILE_FAST_LIB} $corner])
read_db $build/finish.odb

# CONSTRAINTS
# The SDC measures the clock arrival at the registers while it is read, so the parasitics are read before it, as in
# sign-off. They are read again after it, because the timer keeps the nets it has reduced and would not see the
# SDC's set_load until then. The views are written without the ports' driving cell, which the chip's drivers replace.
read_spef $build/lrn_top.spef
set clock_tree_built 1
set port_drivers 0
read_sdc constraints/lrn_top_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $build/lrn_top.spef

# HAND-OFF VIEWS
# The SDC is written as the timer holds it, with the measured arrivals and reference pins as numbers and pins, so
# that it needs neither the sign-off helper nor the port file.
set name lrn_top_${mode}_$corner
file mkdir $views
write_sdc -map_hpins $views/$name.sdc
write_timing_model -library_name $name -cell_name lrn_top $views/$name.lib

# BUDGET ORIGIN
# Where a mode has no register to refer to (shift), the port file leaves the mean arrival that its budgets count
# from in $arrival, and the hand-off SDC records it.
if {[info exists arrival]} {
    if {$arrival == 0} {
        error "views: $name has port budgets without the clock tree's arrival"
    }
    set record [open $views/$name.sdc a]
    puts $record [format "# budgets count from a mean register arrival of %.1f ps" $arrival]
    close $record
}
