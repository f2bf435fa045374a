# Time the timer's path query from and to single ports of the top, on a sign-off run's flat layout at SS.
#
#   openroad -no_splash -no_init -threads 1 -exit scripts/query_time.tcl
#
# Environment: QT_RUN (a sign-off run folder of lrn_top), QT_MODE, QT_SDC (the SDC to read, from the project's root),
# QT_OUT (the result file), QT_TILE_LIB (the tile's slow view). It reads the kit's SS Liberty with the run's own copies
# of the sequential libraries, the run's layout and SS parasitics, then the SDC as sign-off reads it (clock tree
# built, clocks propagated, on-chip variation), and times one query from each sampled input and to each sampled
# output, as the constraint audit asks for every port. It is a measurement for the record of the audit's time, and
# judges nothing. It fails when a file is missing, a sampled port does not exist or the SDC stops.
foreach name {QT_RUN QT_MODE QT_SDC QT_OUT QT_TILE_LIB} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set run $::env(QT_RUN)
set kit $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach kind {AO INVBUF OA SIMPLE} {
        set found [glob -nocomplain $kit/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "no single $kind $vt SS library in $kit" }
        lappend libs {*}$found
    }
    set found [split [exec find $run/liberty -name asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] \n]
    if {[llength $found] < 1} { error "the run holds no SEQ $vt SS library" }
    lappend libs [lindex $found 0]
}
lappend libs $::env(QT_TILE_LIB)
foreach file [concat $libs [list $run/layout/final.odb $run/parasitics/SS.spef $::env(QT_SDC)]] {
    if {![file isfile $file]} { error "missing $file" }
}

proc stamp {} { clock milliseconds }
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set out [open $::env(QT_OUT) w]
proc say {args} { puts $::out [join $args \t]; flush $::out; puts [join $args " "] }

suppress_message STA 1212
set t0 [stamp]
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
read_parasitics $run/parasitics/SS.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE $::env(QT_MODE)] {
    set ::$name $value
    set ::env($name) $value
}
source $::env(QT_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $run/parasitics/SS.spef
say load_ms [expr {[stamp] - $t0}]
set t0 [stamp]
sta::worst_slack_cmd max
say full_timing_ms [expr {[stamp] - $t0}]
say tags [sta::tag_count] tag_groups [sta::tag_group_count] clock_infos [sta::clk_info_count]
say endpoints [llength [sta::endpoints]]

# The sample: each kind of input, an input that nothing reads, and each kind of output.
set inputs {bank0_data[5] bank0_data[200] bank3_data[100] bank7_data[77] bank0_valid bank2_tag[2] bank5_sel[7]
            bank1_mask[3] bank4_size[1] bank6_signed ld_valid ld_dest[3] ld_mask[10] apb_pwdata[3] apb_psel
            scan_in[5] scan_in[36] scan_en apb_paddr[0] apb_pwdata[31]}
set outputs {lane_data[7] lane_data[900] lane_valid ret_tag[1] bank0_ready ld_ready apb_prdata[1] irq scan_out[3] scan_out[38]}
foreach {way ports} [list -from $inputs -to $outputs] {
    set total 0
    foreach name $ports {
        set port [get_ports $name]
        if {[llength $port] != 1} { error "no port $name" }
        set t0 [stamp]
        set ends [find_timing_paths -path_delay min_max $way $port]
        set took [expr {[stamp] - $t0}]
        incr total $took
        say query $way $name [llength $ends] $took
    }
    say mean $way [format %.0f [expr {double($total) / [llength $ports]}]]
}
close $out
