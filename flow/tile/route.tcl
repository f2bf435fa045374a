set clock_tree_built 1
set checkpoint build/lrn_tile/cts.odb
source flow/tile/read.tcl

# GLOBAL ROUTE
# An overflow stops the stage here, before detailed routing.
file mkdir build/lrn_tile/reports
global_route -congestion_report_file build/lrn_tile/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc build/lrn_tile/reports/route_drc.rpt -verbose 1

write_db build/lrn_tile/route.odb
