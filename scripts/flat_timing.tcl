set out $::env(FLAT_OUT)

proc require {args} {
    foreach path $args {
        if {![file isfile $path]} {
            error "flat timing: missing input $path"
        }
    }
}

# VERDICT
# Runs in plain Tcl once every session has written its figures. A missing session or a line that is not read
# fails the check.
if {$::env(FLAT_STEP) eq "verdict"} {
    set problems {}
    set worst [dict create setup_ps {} hold_ps {} skew_ps {}]
    set sources {}
    foreach mode {func shift capture} {
        foreach corner {slow fast} {
            set path $out/${mode}_$corner.txt
            if {![file isfile $path]} {
                lappend problems "no figures from $mode $corner"
                continue
            }
            set handle [open $path]
            set figures [dict create]
            foreach line [split [string trim [read $handle]] \n] {
                if {[regexp {^parasitics (estimated|extracted)$} $line -> source]} {
                    dict set sources $source 1
                } elseif {[regexp {^(setup_ps|hold_ps|skew_ps) (-?[0-9.]+)$} $line -> key value]} {
                    dict set figures $key $value
                } else {
                    lappend problems "$path: cannot read '$line'"
                }
            }
            close $handle
            set keys [expr {$mode eq "func" ? {setup_ps hold_ps skew_ps} : {setup_ps hold_ps}}]
            foreach key $keys {
                if {![dict exists $figures $key]} {
                    lappend problems "$path: no $key"
                    continue
                }
                set value [dict get $figures $key]
                set known [dict get $worst $key]
                set larger [expr {$key eq "skew_ps"}]
                if {$known eq "" || ($larger ? $value > [lindex $known 0] : $value < [lindex $known 0])} {
                    dict set worst $key [list $value "$mode $corner"]
                }
            }
        }
    }
    set limit $::env(FLAT_SKEW_LIMIT)
    if {[llength $problems]} {
        set verdict "flat_timing FAIL [join $problems {, }] (session logs in $out)"
    } else {
        lassign [dict get $worst setup_ps] setup setup_at
        lassign [dict get $worst hold_ps] hold hold_at
        lassign [dict get $worst skew_ps] skew skew_at
        set pass [expr {$setup >= 0 && $hold >= 0 && $skew <= $limit}]
        set verdict [format "flat_timing %s setup %.1f ps (%s), hold %.1f ps (%s), skew %.1f ps (%s, limit %g ps)" \
            [expr {$pass ? "PASS" : "FAIL"}] $setup $setup_at $hold $hold_at $skew $skew_at $limit]
        if {[dict exists $sources estimated]} {
            append verdict ", estimate with the top's parasitics from placement"
        }
    }
    puts $verdict
    set handle [open $::env(FLAT_RESULT) w]
    puts $handle $verdict
    close $handle
    exit [expr {[string match "flat_timing PASS *" $verdict] ? 0 : 1}]
}

# The open sta takes its thread count on the command line.
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}
file mkdir $out

# PLACED TOP
# Until the top is routed, its netlist and parasitics come from the placed DEF. The parasitics are estimated from
# cell positions with the kit's wire values, so every figure that rests on them is an estimate.
if {$::env(FLAT_STEP) eq "estimate"} {
    require $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(TILE_LEF) $::env(FLAT_TOP_DEF) {*}$::env(FLAT_LIBS)
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(TILE_LEF)
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_def $::env(FLAT_TOP_DEF)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $out/lrn_top_estimate.spef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/lrn_top_placed.v
    exit 0
}

# DESIGN
# The tile netlist is read beside the top's, so the eight instances link as logic, not as the tile's timing view.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set estimated [expr {$::env(FLAT_TOP_PARASITICS) eq "estimated"}]
set sdc constraints/lrn_top_$mode.sdc
require {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $top_spef $tile_spef $sdc

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design lrn_top

# HEADER
set summary [open $out/${mode}_$corner.txt w]
puts "flat timing of lrn_top, mode $mode, corner $corner"
puts "top: $::env(FLAT_TOP_NETLIST) with $top_spef"
if {$estimated} {
    puts "ESTIMATE: the top is not routed. Its parasitics are estimated from placement, so every figure below is an\
        estimate."
    puts $summary "parasitics estimated"
} else {
    puts $summary "parasitics extracted"
}
set top_tree [llength [get_cells -quiet clkbuf*]]
puts "top clock tree buffers: $top_tree"
if {!$top_tree} {
    puts "ESTIMATE: the top has no clock tree yet, so its clock nets are timed unbuffered."
}

# TILES AS LOGIC
proc under {objects pattern} {
    lmap object $objects {
        if {![string match $pattern [get_full_name $object]]} continue
        set object
    }
}

set tiles {}
set clock_pins [all_registers -edge_triggered -clock_pins]
for {set index 0} {$index < 8} {incr index} {
    set tile u_tile$index
    if {![llength [under $clock_pins $tile/*]]} {
        error "flat timing: $tile holds no register, so it is not linked as the tile's logic"
    }
    lappend tiles $tile
}
puts "tiles: $::env(FLAT_TILE_NETLIST) with $tile_spef at [join $tiles {, }]"
puts "registers: [llength $clock_pins]"

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF per level serves the slow corner (max RC) and the fast one
# (min RC) alike.
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# CONSTRAINTS
# The SDC is read once the parasitics are in, and with the clock tree taken as built, so that its port budgets
# count from the mean register arrival as at sign-off. The top's SPEF is read again because the SDC's set_load
# comes after the arrivals were first computed.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

# BOUNDARY EXCEPTIONS
# The shift constraints drop the bank inputs at the tiles' bank pins, which end at a check of the tile's view. In
# the flat netlist those pins are hierarchical and end nothing, so the same exception is set through them.
if {$::env(FLAT_MODE) eq "shift"} {
    set_false_path -from [get_ports {bank*_valid bank*_data[*] bank*_sel[*] bank*_mask[*] bank*_tag[*] bank*_size[*]
        bank*_signed}] -through [get_pins {u_tile*/bank_valid u_tile*/bank_data[*] u_tile*/bank_sel[*]
        u_tile*/bank_mask[*] u_tile*/bank_tag[*] u_tile*/bank_size[*] u_tile*/bank_signed}]
}

# ANNOTATION
# Ports without loads and tie cells may lack parasitics. A driver inside a tile without them means that the
# tile's SPEF did not land on its instance.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [split $annotation \n] {
    if {![string match " *" $line]} continue
    string trim $line
}]
set tile_unannotated [lsearch -all -inline -regexp $unannotated {^u_tile[0-7]/}]
puts "drivers without parasitics: [llength $unannotated] ([llength $tile_unannotated] inside tiles)"
if {[llength $tile_unannotated]} {
    error "flat timing: [llength $tile_unannotated] drivers inside the tiles have no parasitics, first\
        [lindex $tile_unannotated 0]"
}

# WORST SLACK
proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    return [lindex $ends 0]
}

proc path_text {end} {
    format "%.1f ps, %s to %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] \
        [get_full_name [$end pin]]
}

foreach delay {max min} check {setup hold} {
    set end [worst_path $delay]
    if {$end eq ""} {
        error "flat timing: no constrained $check path in mode $mode"
    }
    puts "$check: worst slack [path_text $end]"
    puts $summary [format "%s_ps %.1f" $check [sta::time_sta_ui [$end slack]]]
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        > $out/${mode}_${corner}_$check.txt
}

# CLOCK ARRIVAL ACROSS THE HIERARCHY
# The arrival at each register is taken midway between its early and late value, which takes the derates out. The
# spread of those arrivals over every core_clk register, tile and top together, is the skew that is judged.
if {$mode eq "func"} {
    set falling [all_registers -fall_clock core_clk -edge_triggered -clock_pins]
    if {[llength $falling]} {
        error "flat timing: [llength $falling] registers take the falling edge of core_clk"
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "flat timing: no clock arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
        dict lappend arrivals $group [expr {($late + $early) / 2.0}]
    }
    puts "core_clk arrival at register clock pins (ps, midway between early and late):"
    puts [format "  %-8s %7s %8s %8s %8s" group count min mean max]
    set all {}
    foreach group [concat $tiles top] {
        if {![dict exists $arrivals $group]} {
            error "flat timing: no core_clk register in $group"
        }
        set values [dict get $arrivals $group]
        lappend all {*}$values
        puts [format "  %-8s %7d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "core_clk skew across the hierarchy: %.1f ps over %d registers" $skew [llength $all]]
    puts $summary [format "skew_ps %.1f" $skew]
    with_output_to_variable latency {report_clock_latency -clock core_clk}
    puts "with derates, as the timer reports it:\n$latency"
}

# PATHS ACROSS THE TILE EDGE
# For each set the worst setup and hold path is given with the clock arrival at its launch and capture registers.
proc launch_arrival {end delay} {
    set start [$end startpoint]
    if {[get_property $start is_port]} {
        return ""
    }
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        }
    }
    return ""
}

proc report_crossing {title args} {
    foreach delay {max min} check {setup hold} {
        set end [worst_path $delay {*}$args]
        if {$end eq ""} {
            puts "  $title, $check: no path"
            continue
        }
        set capture [sta::time_sta_ui [$end target_clk_delay]]
        set launch [launch_arrival $end $delay]
        if {$launch eq ""} {
            set clocks [format "capture clock %.1f ps" $capture]
        } else {
            set clocks [format "launch clock %.1f ps, capture clock %.1f ps, skew %.1f ps" $launch $capture \
                [expr {$capture - $launch}]]
        }
        puts "  $title, $check: [path_text $end]"
        puts "    $clocks"
    }
}

if {$mode eq "func"} {
    set edge_pins [get_pins -quiet [lmap tile $tiles {string cat $tile /*}]]
    set output_pins [get_pins -quiet -filter "direction == output" $edge_pins]
    set input_pins [lmap pin [get_pins -quiet -filter "direction == input" $edge_pins] {
        if {[string match */clk [get_full_name $pin]]} continue
        set pin
    }]
    # Synthesis joins the module path to a register's name with a dot or a slash.
    set grant_flops [lmap cell [get_cells *] {
        if {![regexp {^u_col0\\?[./](ready\[|merge_south|merge_north)} [get_full_name $cell]]} continue
        set cell
    }]
    set next_tags [get_pins -quiet u_tile3/vec_next_tag*]
    foreach {name found} [list "tile outputs" $output_pins "tile inputs" $input_pins "column 0 grant flops" \
        $grant_flops "tile 3 vec_next_tag" $next_tags] {
        if {![llength $found]} {
            error "flat timing: no $name found"
        }
    }
    set tile3_clocks [under $clock_pins u_tile3/*]
    set tile0_data [under [all_registers -edge_triggered -data_pins] u_tile0/*]
    # The grant flops of column 0 register tile 3's tag, so a path from tile 3 reaches tile 0 only through them,
    # and the last set is expected to be empty.
    puts "paths across the tile edge:"
    report_crossing "out of a tile" -through $output_pins
    report_crossing "into a tile" -through $input_pins
    report_crossing "tile 3 vec_next_tag to column 0 grants" -through $next_tags -to $grant_flops
    report_crossing "column 0 grants to tile 0" -from $grant_flops -to $tile0_data
    report_crossing "tile 3 to tile 0" -from $tile3_clocks -to $tile0_data
}

close $summary
