# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# TEST CONTROLS
# Functional mode: test_mode and scan_en rest low, so every selector passes its functional clock and the flops load D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is parked low outside the test modes.
set_case_analysis 0 [get_ports scan_clk]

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
# The chains are quiet here, so scan_in and scan_out are timed as control ports. Chain 39 is the APB chain: its
# scan_in reaches only the SI pin of an APB flop (u_regs.u_access_ack_sync.stage1), so it is timed on apb_clk.
set core_scan_inputs {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend core_scan_inputs [string cat scan_in\[ $bit \]]
}
set core_scan_inputs [get_ports $core_scan_inputs]
set_input_delay {*}$outside -max 400 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_input_delay {*}$apb_outside -max 400 [get_ports scan_in[39]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[39]]
# Every scan_in reaches only the SI pin of the first flop of its chain, in a tile or in the top, and scan_en, held
# low here, deselects SI. The tiles' timing views cannot carry that condition, and the shift hold padding on these
# inputs would otherwise be read as setup misses, so setup is not checked from them. Hold stays checked.
set_false_path -setup -from [get_ports scan_in[*]]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# TEST RESET
# test_rst_n stands in for the synchronized resets only while test_mode is high, and the chip holds it high
# otherwise. Synthesis folds that bypass into the reset logic of both domains, so test_mode 0 alone no longer cuts
# its paths, and it is held like the other test controls.
set_case_analysis 1 [get_ports test_rst_n]

# APB AND CORE CROSSING
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is data held behind one, so
# one core period bounds each route and keeps held data ahead of its synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is not checked across the crossing, because the synchronizers take either value of a changing bit.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
