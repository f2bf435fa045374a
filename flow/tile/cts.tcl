set checkpoint build/lrn_tile/place.odb
source flow/tile/read.tcl

# CLOCK TREE
# SLVT buffers keep the insertion inside its 150 ps budget (LVT gave 165 ps at SS), and the skew bound keeps the
# tree builder from spending skew on setup, which would move the port registers off the mean arrival.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30

# PORT BUDGETS AFTER THE TREE
# The port delays now count from the registers' mean clock arrival.
set clock_tree_built 1
read_modes

# REPAIR
# Hold is repaired in func and in shift at both corners, with 10 ps kept in hand: flat timing at the top reads
# hold inside a block some 5 ps worse than the block alone.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
file mkdir build/lrn_tile/reports
report_clock_skew > build/lrn_tile/reports/cts_skew.txt
report_clock_latency > build/lrn_tile/reports/cts_latency.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 > build/lrn_tile/reports/cts_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 > build/lrn_tile/reports/cts_hold_$scene.txt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage

write_db build/lrn_tile/cts.odb
