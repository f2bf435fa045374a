set stage_input place
source [file join [file dirname [info script]] read.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREES
# The tree builder balances each selector's branch with the delay behind it: the tiles' own insertion, read from
# their timing views, and the top's register tree behind u_core_clk. SLVT buffers keep the insertion short.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40

# PORT BUDGETS AFTER THE TREE
# The port delays now count from the registers' mean clock arrival, in sign-off's modes.
define_signoff_scenes
estimate_parasitics -placement
set clock_tree_built 1
read_signoff_modes

# REPAIR
# Setup only. The estimates before routing put the top's register tree up to 60 ps away from its extracted latency
# (at global route, 274 ps at a column merge register at FF against 216 ps once extracted), so hold repaired here
# padded ends that meet once routed: 5,169 buffers here and 6,897 more on global routes, 14% of the top's cell area
# (record top-hold-area in runs/). Hold is repaired once, on the extracted layout, in the ECO stage. Repair aims at
# 32 ps, the block's 28 ps of setup margin at SS with 4 ps for the wires still to come.
repair_timing -setup -setup_margin 32
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
report_clock_latency -include_internal_latency > $build/reports/cts_latency.txt
report_clock_skew -include_internal_latency > $build/reports/cts_skew.txt
foreach scene $signoff_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock \
        > $build/reports/cts_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock \
        > $build/reports/cts_hold_$scene.txt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage

write_db $build/cts.odb
