# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
# The APB flops get no clock in capture and the tester holds the bus idle, so the bus is timed against a virtual
# clock of the APB period. What remains is the combinational read path from address to read data.
create_clock -name apb_clk -period 10000

# TEST CONTROLS
# Capture: test_mode is high and scan_en low, so the core flops load D on one core_clk pulse and the APB flops get no
# clock at all.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds test_rst_n high through shift and capture, so the synchronous resets stay released.
set_case_analysis 1 [get_ports test_rst_n]
# scan_clk rests low during the capture pulse, and the APB branch of u_apb_clk is closed while test_mode is high.
set_case_analysis 0 [get_ports {scan_clk apb_clk}]
# The tester holds apb_rst_n released through capture. Its synchronizer gets no clock then, so it would be an input
# that reaches no timed register.
set_case_analysis 1 [get_ports apb_rst_n]

# CORE INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source [file join [file dirname [info script]] lrn_top_ports.sdc]

# APB PORTS, WEST EDGE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock apb_clk -max 400 $apb_inputs
set_input_delay -clock apb_clk -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay -clock apb_clk -max 400 $apb_outputs
set_output_delay -clock apb_clk -min 0 $apb_outputs

# TEST PORTS, WEST EDGE
set west_inputs [get_ports scan_in[*]]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
# Every scan_in reaches only the SI pin of the first flop of its chain, in a tile or in the top, and scan_en, held
# low here, deselects SI. The tiles' timing views cannot carry that condition, and the shift hold padding on these
# inputs would otherwise be read as setup misses, so setup is not checked from them. Hold stays checked.
set_false_path -setup -from [get_ports scan_in[*]]
set west_outputs [get_ports scan_out[*]]
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
