# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# The hand-off timing views are written with port_drivers set to 0, so that the chip does not count the driver twice.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BUDGET OFFSETS
# With a reference pin ($outside holds one and $arrival is 0) each delay is the budget itself. Where a mode has no
# register to refer to, it names the clock in $arrival_clock and the delays count from that clock's mean register
# arrival, read here once the drivers, loads and derates are set, since these move it: inputs add the arrival and
# outputs take it off. 1 ps on each side keeps each budget at its limit after rounding.
# A session with several scenes names the one being read in flow_scene.
if {[info exists arrival_clock]} {
    set scene [expr {[info exists ::flow_scene] ? $::flow_scene : ""}]
    set arrival [mean_clock_arrival $arrival_clock $scene]
    # The helper's copy for the router's timer, which lacks OpenSTA's set_input_delay_cmd, measures rising-edge
    # registers alone and gives 0 where every register takes the clock inverted. The falling edge's arrival is then
    # measured here, the same way, in this session's only corner. Elsewhere a 0 means ideal clocks, and stays.
    if {$arrival == 0 && [info commands ::sta::set_input_delay_cmd] eq ""
            && [info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [get_clocks $arrival_clock]
        set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $arrival_clock] 0] waveform] 1]]
        set arrivals {}
        foreach pin [all_registers -fall_clock $arrival_clock -edge_triggered -clock_pins] {
            with_output_to_variable text [list report_arrival {*}[expr {$scene ne "" ? "-scene $scene" : ""}] \
                -digits 6 $pin]
            if {[regexp "\\($arrival_clock v\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                lappend arrivals [expr {($early + $late) / 2 - $fall_edge}]
            }
        }
        if {![llength $arrivals]} {
            error "lrn_top_ports.sdc: no register of $arrival_clock has an arrival"
        }
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    unset arrival_clock scene
    set input_max [expr {$arrival + 1}]
    set input_min [expr {$arrival - 1}]
    set output_max [expr {1 - $arrival}]
    set output_min [expr {-$arrival - 1}]
} else {
    set input_max 0
    set input_min 0
    set output_max 0
    set output_min 0
}

# BANK INTERFACES, SOUTH AND NORTH EDGES
set bank_inputs [get_ports {bank*_valid bank*_data[*] bank*_sel[*] bank*_mask[*] bank*_tag[*] bank*_size[*] bank*_signed}]
set_input_delay {*}$outside -max [expr {400 + $input_max}] $bank_inputs
set_input_delay {*}$outside -min $input_min $bank_inputs
set_output_delay {*}$outside -max [expr {400 + $output_max}] [get_ports bank*_ready]
set_output_delay {*}$outside -min $output_min [get_ports bank*_ready]

# LOAD ISSUE, LANE WRITE AND RETIRE, EAST EDGE
set east_inputs [get_ports {ld_valid ld_mask[*] ld_dest[*]}]
set_input_delay {*}$outside -max [expr {500 + $input_max}] $east_inputs
set_input_delay {*}$outside -min $input_min $east_inputs
set east_outputs [get_ports {ld_ready ld_tag[*] lane_* ret_*}]
set_output_delay {*}$outside -max [expr {500 + $output_max}] $east_outputs
set_output_delay {*}$outside -min $output_min $east_outputs

# ASYNCHRONOUS RESETS
# rst_n and apb_rst_n are asynchronous. They reach the synchronizer flops and, through their clear arcs, the ready
# outputs and apb_pready. One core period bounds rst_n, so the ready ports fall before the next core edge. apb_pready
# has 4.5 ns of the APB period outside, so half that period bounds apb_rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Removal is not checked on the raw resets, because the second synchronizer stage resolves a release near the edge.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
