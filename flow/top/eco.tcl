set clock_tree_built 1
set stage_input route
set sdc constraints/lrn_top_capture.sdc
source [file join [file dirname [info script]] read.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# PARASITICS OF THE ROUTED LAYOUT
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/route.spef
read_spef $build/route.spef
read_sdc $sdc

# HOLD IN CAPTURE
# The layout was repaired with the flow's constraints, which time the APB ports on their own clock. Capture times
# them against the core clock, so the APB slave's paths from input to output can miss hold there. Only the ends
# that miss are mended, so the routed layout changes little. Setup is left: its misses in capture are those same
# paths, at 400 ps in and 400 ps out, which no cell change brings within the core period. A margin just under zero
# keeps the repair to the ends that miss: at zero it padded some 800 ends that meet narrowly.
file mkdir $build/reports
set file [open $build/reports/eco_capture.txt w]
puts $file [format "before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_timing -hold -hold_margin -0.1
detailed_placement
check_placement
global_route -end_incremental
puts $file [format "after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $file

# DETAILED ROUTE OF THE CHANGES
detailed_route -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas

write_db $build/eco.odb
