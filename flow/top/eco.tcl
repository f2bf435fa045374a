set clock_tree_built 1
set stage_input route
source [file join [file dirname [info script]] read.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS OF THE ROUTED LAYOUT
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/route.spef
define_signoff_scenes
read_spef $build/route.spef
read_signoff_modes

# HOLD ON THE EXTRACTED LAYOUT
# One repair covers func, shift and capture at both corners, with the budgets that sign-off gives each. The kit's
# delay cells hold several times a buffer's delay in the same area, so they are allowed for this repair alone, in the
# regular threshold voltage. Ends under 10 ps are padded to 10 ps: the block's hold margin is 4.9 ps, which the tile
# sets, and sign-off read a scan hop in a column 3.4 ps lower than this session does (+3.7 ps for +7.1 ps). The
# repair keeps 30 ps of setup, the block's 28 ps with 2 ps to spare.
file mkdir $build/reports
set file [open $build/reports/eco_hold.txt w]
foreach scene $signoff_scenes {
    puts $file [format "%-13s before: setup %7.1f ps, hold %7.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10 -setup_margin 30 {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
foreach scene $signoff_scenes {
    puts $file [format "%-13s after:  setup %7.1f ps, hold %7.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $file

# DETAILED ROUTE OF THE CHANGES
detailed_route -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas

write_db $build/eco.odb
