# CLOCK
set clock scan_clk
create_clock -name $clock -period 10000 [get_ports clk]

# TEST CONTROLS
# Shift: test_mode is high, so test_rst_n replaces the synchronizer's output. scan_en stays free, so its tree to
# the SE pins and the clock gates is timed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds test_rst_n high through shift and capture, so the synchronous resets stay released.
set_case_analysis 1 [get_ports test_rst_n]

source [file join [file dirname [info script]] lrn_tile_ports.sdc]

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
