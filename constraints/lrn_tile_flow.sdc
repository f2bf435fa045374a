# CLOCK
set clock core_clk
create_clock -name $clock -period 1000 [get_ports clk]

# TEST CONTROLS
# No case analysis: the block's timing views keep every arc through the test ports, and the top's own modes hold
# them at its ports.

source [file join [file dirname [info script]] lrn_tile_ports.sdc]

# TEST PORTS
set test_inputs [get_ports {test_mode scan_en test_rst_n scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
