set clock_tree_built 1
set stage_input cts
source [file join [file dirname [info script]] read.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# A fifth of each layer is held back for the detailed router. A quarter, as at placement, left some 80 edges at the
# east end of the spine one track over, while the detailed route closed within six passes.
file mkdir $build/reports
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The port budgets are read again once the wires of the clock trees are estimated, with the clock tree's setup
# margin. Hold is left to the ECO stage, on the extracted layout, for the reason given at the clock tree.
global_route -start_incremental
define_signoff_scenes
estimate_parasitics -global_routing
read_signoff_modes
repair_timing -setup -setup_margin 32
detailed_placement
global_route -end_incremental
check_placement

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
foreach scene $signoff_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack -format full_clock \
        > $build/reports/route_global_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -format full_clock \
        > $build/reports/route_global_hold_$scene.txt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $build/route_global.odb

# TIMING GATE
# Detailed routing starts only on a design that is close to meeting timing: a larger miss goes back to placement.
set setup_slack [worst_slack -max]
if {$setup_slack < -20} {
    error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps on global routes"
}

# DETAILED ROUTE
# Signals stay at or below M7, which leaves M8 and M9 to the power mesh.
detailed_route -top_routing_layer M7 -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas

write_db $build/route.odb
