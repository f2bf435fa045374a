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

# BANK INTERFACES, SOUTH AND NORTH EDGES
set bank_inputs [get_ports {bank*_valid bank*_data[*] bank*_sel[*] bank*_mask[*] bank*_tag[*] bank*_size[*] bank*_signed}]
set_input_delay {*}$outside -max [expr {400 + $arrival}] $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max [expr {400 + $arrival}] [get_ports bank*_ready]
set_output_delay {*}$outside -min 0 [get_ports bank*_ready]

# LOAD ISSUE, LANE WRITE AND RETIRE, EAST EDGE
set east_inputs [get_ports {ld_valid ld_mask[*] ld_dest[*]}]
set_input_delay {*}$outside -max [expr {500 + $arrival}] $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set east_outputs [get_ports {ld_ready ld_tag[*] lane_* ret_*}]
set_output_delay {*}$outside -max [expr {500 + $arrival}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# ASYNCHRONOUS RESETS
# rst_n and apb_rst_n are asynchronous. They reach the synchronizer flops and, through their clear arcs, the ready
# outputs and apb_pready. One core period bounds rst_n, so the ready ports fall before the next core edge. apb_pready
# has 4.5 ns of the APB period outside, so half that period bounds apb_rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Removal is not checked on the raw resets, because the second synchronizer stage resolves a release near the edge.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
