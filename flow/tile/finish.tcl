set clock_tree_built 1
set checkpoint build/lrn_tile/route.odb
source flow/tile/read.tcl

# FILL
set fillers {}
foreach vt {R L SL} {
    lappend fillers {*}[lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        string cat $name _ASAP7_75t_ $vt
    }]
}
filler_placement $fillers
global_connect
check_placement -verbose

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef build/lrn_tile/lrn_tile.spef
read_spef build/lrn_tile/lrn_tile.spef
file mkdir build/lrn_tile/reports
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 > build/lrn_tile/reports/final_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 > build/lrn_tile/reports/final_hold_$scene.txt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage

# HAND-OFF
write_def build/lrn_tile/finish.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/lrn_tile/lrn_tile.v
write_abstract_lef -bloat_occupied_layers build/lrn_tile/lrn_tile.lef
write_db build/lrn_tile/finish.odb
