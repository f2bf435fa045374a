set clock_tree_built 1
set stage_input eco
source [file join [file dirname [info script]] read.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
# Fillers alone: decap cells placed after routing can break the spacing to the wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
file mkdir $build/reports
drt::check_drc -output_file $build/reports/finish_drc.rpt
check_antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# HAND-OFF LAYOUT
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/finish.odb
write_def $build/finish.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/lrn_top.v
write_abstract_lef -bloat_occupied_layers $build/lrn_top.lef

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/lrn_top.spef
define_signoff_scenes
read_spef $build/lrn_top.spef
read_signoff_modes
foreach scene $signoff_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack -format full_clock \
        > $build/reports/finish_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -format full_clock \
        > $build/reports/finish_hold_$scene.txt
}
report_clock_latency -include_internal_latency > $build/reports/finish_latency.txt
report_clock_skew -include_internal_latency > $build/reports/finish_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/finish_electrical.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage
