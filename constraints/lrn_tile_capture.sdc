# CLOCK
set clock core_clk
create_clock -name $clock -period 1000 [get_ports clk]

# TEST CONTROLS
# Capture: test_mode is high, so test_rst_n replaces the synchronizer's output.
set_case_analysis 1 [get_ports test_mode]
# scan_en is low, so the flops load D on the one core_clk pulse and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds test_rst_n high through shift and capture, so the synchronous resets stay released.
set_case_analysis 1 [get_ports test_rst_n]

source [file join [file dirname [info script]] lrn_tile_ports.sdc]

# SCAN PORTS
set_input_delay {*}$outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
