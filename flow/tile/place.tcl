set checkpoint build/lrn_tile/scan.odb
source flow/tile/read.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62

# SCAN CHAINS
# No flop of the tile is a synchronizer's first stage: the reset synchronizer stays off the chains.
source flow/scan/stitch.tcl
stitch_scan_chains -chains 4 -file build/lrn_tile/scan_chains.txt \
    -shift_edge "set by the top, rising for odd tiles and falling for even tiles"

# PORT BUFFERS AND REPAIR
# Ports under case analysis in func get no buffer from buffer_ports, and repair may buffer them (scan_en drives
# every SE pin).
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design -case_ports

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
file mkdir build/lrn_tile/reports
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
        > build/lrn_tile/reports/place_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 > build/lrn_tile/reports/place_hold_$scene.txt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage

# CHECKS
# Continuous integration stops here on an unconstrained endpoint, a clock fault, an illegal placement or an open
# supply pin; constraints that match nothing have stopped the session already. rst_n has no input delay on
# purpose: it is asynchronous and bound by its set_max_delay.
set failures 0
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
            -generated_clocks
    }
    if {[string trim $report] ne ""} {
        puts "check: mode $mode\n$report"
        incr failures
    }
}
set_mode func

foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    incr failures
}

if {$failures} {
    write_db build/lrn_tile/place.failed.odb
    error "placement: $failures checks failed"
}

write_db build/lrn_tile/place.odb
write_def build/lrn_tile/place.def
write_verilog -remove_cells {TAPCELL*} build/lrn_tile/place.v
