# CLOCK
set clock core_clk
create_clock -name $clock -period 1000 [get_ports clk]

# TEST CONTROLS
# Functional mode: test_mode rests low, so the core reset comes from the synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en rests low, so the flops load D and the clock gates follow their enables.
# Bad input: scan_enable names no port, so the flow must stop when it reads this file.
set_case_analysis 0 [get_ports scan_enable]
# test_rst_n reaches only the synchronizer's bypass, which test_mode 0 shuts, so it is held like the other test
# controls.
set_case_analysis 1 [get_ports test_rst_n]

source constraints/lrn_tile_ports.sdc

# SCAN PORTS
# The chains are quiet here, and their ports are timed as control ports of the west edge.
set_input_delay {*}$outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
