# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The clock selectors pass either the functional clocks or the scan clock, never both.
set_clock_groups -logically_exclusive -group {core_clk apb_clk} -group scan_clk

# TEST CONTROLS
# test_mode and scan_en are left free, so that the layout times both the functional paths and the shift paths, and
# the selector gates, whose enables would otherwise be constant, pass the functional clock to the timer.

# CORE INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set arrival 0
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
# Outside shift, each tile's scan_in reaches only the SI pins of its scan flops, which scan_en deselects. The
# tile's timing view cannot carry that condition, so setup on the core clock is not checked into those pins.
# Hold, and both checks on the scan clock, stay.
set_false_path -setup -from [get_clocks core_clk] -through [get_ports scan_in[*]] -to [get_pins u_tile*/scan_in[*]]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
# The top's registers shift on the falling edge of scan_clk, so the shift budgets add that edge's mean arrival at
# the slow corner as a number.
set shift_arrival [mean_clock_arrival scan_clk slow]
set_input_delay -clock scan_clk -max [expr {4000 + $shift_arrival}] -add_delay [get_ports {scan_en scan_in[*]}]
set_input_delay -clock scan_clk -min 0 -add_delay [get_ports {scan_en scan_in[*]}]
set_output_delay -clock scan_clk -max [expr {4000 + $shift_arrival}] -add_delay [get_ports scan_out[*]]
set_output_delay -clock scan_clk -min 0 -add_delay [get_ports scan_out[*]]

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
