# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# The hand-off timing views are written with port_drivers set to 0, so that the top does not count the driver twice.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BUDGETS AGAINST THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# BANK INTERFACE, SOUTH EDGE
set bank_inputs [get_ports {bank_valid bank_data[*] bank_sel[*] bank_mask[*] bank_tag[*] bank_size[*] bank_signed}]
set_input_delay {*}$outside -max 450 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 450 [get_ports bank_ready]
set_output_delay {*}$outside -min 0 [get_ports bank_ready]

# LANE VECTOR INTERFACE, NORTH EDGE
set vector_outputs [get_ports {vec_valid vec_data[*] vec_mask[*] vec_tag[*] vec_next_valid vec_next_tag[*]}]
set_output_delay {*}$outside -max 800 $vector_outputs
set_output_delay {*}$outside -min 0 $vector_outputs
set_input_delay {*}$outside -max 300 [get_ports vec_ready]
set_input_delay {*}$outside -min 0 [get_ports vec_ready]

# CONTROL INTERFACE, WEST EDGE
set_input_delay {*}$outside -max 500 [get_ports cfg_enable]
set_input_delay {*}$outside -min 0 [get_ports cfg_enable]
set event_outputs [get_ports {evt_row evt_stall evt_err}]
set_output_delay {*}$outside -max 500 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# ASYNCHRONOUS RESET
# rst_n is asynchronous and reaches only the clear pins of the two synchronizer flops. Its route is bound to one
# core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked on rst_n, because the two synchronizer stages resolve a release that lands near the edge.
set_false_path -hold -from [get_ports rst_n]
