set clock_tree_built 1
set stage_input route
source [file join [file dirname [info script]] read.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# PARASITICS OF THE ROUTED LAYOUT
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/route.spef
read_spef $build/route.spef
# The shift budgets add the falling edge's arrival, read again here from the extracted clock trees.
read_sdc $::env(TOP_FLOW_SDC)

# HOLD ON THE EXTRACTED LAYOUT
# The flow's constraints leave test_mode and scan_en free, so this one repair covers func and shift at both
# corners. It mends some 3,100 ends: port inputs into the tiles and the scoreboard, whose registers the tree clocks
# later than the budgets' reference register, and the scan ports. The kit's delay cells hold several times a
# buffer's delay in the same area, so they are allowed for this repair alone, in the regular threshold voltage.
# With them the top's hold buffers take 6.2% of its cell area, against 9.7% with buffers only. The margin of 3 ps
# allows for the difference between this extraction and sign-off's, which read hold 1.5 to 2 ps lower before.
file mkdir $build/reports
set file [open $build/reports/eco_hold.txt w]
puts $file [format "flow constraints before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 3
puts $file [format "flow constraints after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# HOLD IN CAPTURE
# The layout was repaired with the flow's constraints, which time the APB ports on their own clock. Capture times
# them against the core clock, so the APB slave's paths from input to output can miss hold there. Only the ends
# that miss are mended, so the routed layout changes little. Setup is left: its misses in capture are those same
# paths, at 400 ps in and 400 ps out, which no cell change brings within the core period. A margin just under zero
# keeps the repair to the ends that miss: at zero it padded some 800 ends that meet narrowly.
read_sdc constraints/lrn_top_capture.sdc
puts $file [format "capture before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
repair_timing -hold -hold_margin -0.1
detailed_placement
check_placement
global_route -end_incremental
puts $file [format "capture after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $file

# DETAILED ROUTE OF THE CHANGES
detailed_route -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas

write_db $build/eco.odb
