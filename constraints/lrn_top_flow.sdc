# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
# The clock selectors pass either the functional clocks or the scan clock, never both.
set_clock_groups -logically_exclusive -group {core_clk apb_clk} -group scan_clk

# TEST CONTROLS
# The layout is timed with this file up to the clock tree, and with sign-off's three modes after it.
# test_mode and scan_en are left free, so that the layout times both the functional paths and the shift paths, and
# the selector gates, whose enables would otherwise be constant, pass the functional clock to the timer.

# CORE INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source [file join [file dirname [info script]] lrn_top_ports.sdc]

# APB INTERFACE, WEST EDGE
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TEST PORTS, WEST EDGE
set_input_delay {*}$outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
# Outside shift, every scan_in reaches only SI pins, of the tiles' scan flops and of the top's chains 32 to 39,
# which scan_en deselects. The tile's timing view cannot carry that condition, and the hold padding that shift
# needs on the falling-edge chains would otherwise be taken back for core-clock setup, so setup on the core clock
# is not checked from these ports. Hold, and both checks on the scan clock, stay.
set_false_path -setup -from [get_clocks core_clk] -through [get_ports scan_in[*]]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
# The top's registers shift on the falling edge of scan_clk, which the arrival helper does not measure here, so the
# shift budgets add that edge's mean arrival at the slow corner, read from the registers once the tree is built.
# Sign-off adds the same edge's arrival, so without it repair would see some 400 ps of setup that is not there.
set shift_arrival 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
    set fall_edge [expr {$scan_period / 2.0}]
    set arrivals {}
    foreach pin [all_registers -fall_clock scan_clk -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
        if {[regexp {\(scan_clk v\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2 - $fall_edge}]
        }
    }
    if {![llength $arrivals]} {
        error "lrn_top_flow.sdc: no falling-edge register of scan_clk has an arrival"
    }
    set shift_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set_input_delay -clock scan_clk -max [expr {4000 + $shift_arrival}] -add_delay [get_ports scan_en]
set_input_delay -clock scan_clk -min 0 -add_delay [get_ports scan_en]
# Chains 4i to 4i+3 belong to tile i. The odd tiles shift on the rising edge, the even tiles and the top's chains
# 32 to 39 on the falling edge, and each port is timed against its own chain's edge as in shift.
set rising_chains {}
set falling_chains {}
for {set bit 0} {$bit < 40} {incr bit} {
    if {$bit < 32 && ($bit / 4) % 2} {
        lappend rising_chains $bit
    } else {
        lappend falling_chains $bit
    }
}
foreach {edge chains} [list {} $rising_chains -clock_fall $falling_chains] {
    set inputs [get_ports [lmap bit $chains {string cat scan_in\[ $bit \]}]]
    set outputs [get_ports [lmap bit $chains {string cat scan_out\[ $bit \]}]]
    set_input_delay -clock scan_clk {*}$edge -max [expr {4000 + $shift_arrival}] -add_delay $inputs
    set_input_delay -clock scan_clk {*}$edge -min 0 -add_delay $inputs
    set_output_delay -clock scan_clk {*}$edge -max [expr {4000 + $shift_arrival}] -add_delay $outputs
    set_output_delay -clock scan_clk {*}$edge -min 0 -add_delay $outputs
}

# TEST RESET
# test_rst_n stands in for the synchronized resets only while test_mode is high, when the tester holds it. Synthesis
# merges that bypass into the reset logic of both domains, so the timer still finds paths from it, and one APB
# period bounds them as it would a raw reset.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_rst_n]
# Hold is not checked on test_rst_n, which does not change while the design runs.
set_false_path -hold -from [get_ports test_rst_n]

# APB AND CORE CROSSING
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is data held behind one, so
# one core period bounds each route and keeps held data ahead of its synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is not checked across the crossing, because the synchronizers take either value of a changing bit.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
