# CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# TEST CONTROLS
# Shift: test_mode is high. scan_en stays free, so its tree to the scan enables and the selector gates is timed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds test_rst_n high through shift and capture, so the synchronous resets stay released.
set_case_analysis 1 [get_ports test_rst_n]
# core_clk and apb_clk are parked low through shift.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

# CORE INTERFACES
# Every register of the top shifts on the falling edge of scan_clk, which at_mean_arrival cannot take as a
# reference, so the budgets count from that edge's mean register arrival, which the shared port file reads in each
# corner's own session once the drivers and derates are set, and which it leaves in $arrival.
source /opt/signoff/sdc.tcl
set outside [list -clock scan_clk]
set arrival_clock scan_clk
source [file join [file dirname [info script]] lrn_top_ports.sdc]
# Every tile register takes SI whenever scan_clk reaches it: its selector opens the scan branch only while scan_en
# is high, and the closing pulse with scan_en low reaches no register. A bank row into a tile is therefore never
# captured in shift, so these paths are not checked here. They are timed in func and capture.
set_false_path -from $bank_inputs -to [get_pins {u_tile*/bank_valid u_tile*/bank_data[*] u_tile*/bank_sel[*] u_tile*/bank_mask[*]
    u_tile*/bank_tag[*] u_tile*/bank_size[*] u_tile*/bank_signed}]

# APB PORTS, WEST EDGE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -max [expr {400 + $input_max}] $apb_inputs
set_input_delay {*}$outside -min $input_min $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$outside -max [expr {400 + $output_max}] $apb_outputs
set_output_delay {*}$outside -min $output_min $apb_outputs

# SCAN PORTS, WEST EDGE
set_input_delay {*}$outside -max [expr {4000 + $input_max}] [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
# Each chain's ports are timed against the edge that chain shifts on. Chains 4i to 4i+3 belong to tile i, and the
# odd tiles shift on the rising edge. The even tiles and the top's chains 32 to 39 shift on the falling edge, so
# their ports take -clock_fall, which keeps the full 4 ns budget outside instead of half a period.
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
    set_input_delay {*}$outside {*}$edge -max [expr {4000 + $input_max}] $inputs
    set_input_delay {*}$outside {*}$edge -min $input_min $inputs
    set_output_delay {*}$outside {*}$edge -max [expr {4000 + $output_max}] $outputs
    set_output_delay {*}$outside {*}$edge -min $output_min $outputs
}
