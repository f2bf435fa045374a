set stage_input scan
source [file join [file dirname [info script]] read.tcl]
source flow/scan/stitch.tcl

# LAYERS
# M1 holds the rails and the cells' pins, and M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The top's cells fill about a fifth of the free rows. A low target density and a site of padding on each side keep
# the merge and select logic spread along the spine instead of packed against the tile pins, which leaves tracks
# for the spine's wires. Timing weights the nets, but the placer adds no buffers: those it adds early in the
# spreading follow wires that later shrink, and no later repair takes them out.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.35 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains 32 to 38 take the core flops and chain 39 the APB flops, each on its own clock branch, so every hop keeps
# one shift edge. Each set is cut into bands of equal count from south to north. A chain runs east through the lower
# half of its band and back west through the upper half, so both of its ports stay on the west edge.
# The clock net of a flop is followed up through clock gates and buffers to the selector that drives it.
proc clock_source {iterm} {
    for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

proc branch_flops {selector} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match "${selector}.*" [clock_source [$inst findITerm CLK]]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        }
    }
    return $flops
}

proc band_orders {flops chains} {
    set flops [lsort -real -index 2 $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * [llength $flops] / $chains}] \
            [expr {($chain + 1) * [llength $flops] / $chains - 1}]]
        set half [expr {[llength $band] / 2}]
        set order {}
        foreach part [list [lrange $band 0 $half-1] [lrange $band $half end]] direction {1 -1} {
            set keyed [lmap flop $part {
                lassign $flop inst x y
                set column [expr {int($x / 2.0)}]
                list $inst [expr {$direction * $column}] [expr {$column % 2 ? -$y : $y}]
            }]
            lappend order {*}[lmap flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $flop 0}]
        }
        lappend orders $order
    }
    return $orders
}

proc stitch_chain {index order} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_term getName]]
        $in_term connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    connect_scan_out $out_term $net [lindex $order end]
}

set block [ord::get_db_block]
set first_stages {u_regs.*_sync.stage1*}
set core_flops [branch_flops u_core_clk]
set apb_flops [branch_flops u_apb_clk]
set chains {}
set index 32
foreach order [band_orders $core_flops 7] {
    lappend chains [list $index [keep_synchronizers $order $first_stages]]
    incr index
}
lappend chains [list 39 [keep_synchronizers [lindex [band_orders $apb_flops 1] 0] $first_stages]]
set scan_flops [llength [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {[llength $core_flops] + [llength $apb_flops] != $scan_flops} {
    error "place: [expr {$scan_flops - [llength $core_flops] - [llength $apb_flops]}] scan flops on neither clock branch"
}
foreach chain $chains {
    stitch_chain {*}$chain
}
write_chain_file $build/scan_chains.txt $chains scan_in scan_out \
    "falling edge of scan_clk, through the inverted branch of u_core_clk (32 to 38) and u_apb_clk (39)"
puts "place: [llength $core_flops] core and [llength $apb_flops] APB flops on chains of\
    [lmap chain $chains {llength [lindex $chain 1]}]"

# PORT BUFFERS AND REPAIR
# Repair may remove a port's buffer and rebuild logic onto the port's own net (ld_dest[3] met an XNOR that way), so
# every buffered port net is kept as buffer_ports leaves it.
buffer_ports
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
        $net setDoNotTouch 1
    }
}

# SCAN ENABLE BRANCHES
# The odd tiles take scan_en on the rising edge of scan_clk and need hold buffers on it, while the even tiles, the
# top's scan flops and the selector gates take it on the falling edge with half a period of setup. Each side gets a
# branch of its own behind a trunk that is kept as it is, so that hold repair pads only the odd tiles' branch.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set trunk_location [lmap coordinate [$port_buffer getLocation] {expr {$coordinate / double($dbu)}}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[$port_buffer findITerm Y] getNet] getName] \
    -location $trunk_location -buffer_name scan_en_even -net_name scan_en_trunk
set odd_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> index] && $index % 2} {
        lappend odd_pins [$inst getName]/scan_en
    }
}
if {[llength $odd_pins] != 4} {
    error "place: expected 4 odd tiles, found [llength $odd_pins]"
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $odd_pins] -load_pins_on_diff_nets \
    -location $trunk_location -buffer_name scan_en_odd -net_name scan_en_odd
set trunk [[$port_buffer findITerm Y] getNet]
set even_buffer [[lindex [$trunk getITerms] [lsearch -exact [lmap iterm [$trunk getITerms] {$iterm isInputSignal}] 1]] getInst]
set odd_net [[[$block findInst [lindex [split [lindex $odd_pins 0] /] 0]] findITerm scan_en] getNet]
foreach iterm [$odd_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set odd_input [[$iterm getInst] findITerm A]
    }
}
$odd_input disconnect
$odd_input connect $trunk
set branch_buffers [list $even_buffer [$odd_input getInst]]
foreach inst $branch_buffers {
    $inst setDoNotTouch 1
}
$trunk setDoNotTouch 1
puts "place: scan_en trunk [$trunk getName] feeds [lmap inst $branch_buffers {$inst getName}], loads\
    [lmap iterm [$trunk getITerms] {[$iterm getInst] getName}]"

repair_design
repair_timing -setup -setup_margin 0

# LEGAL PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -format full_clock > $build/reports/place_paths.txt
report_worst_slack -max > $build/reports/place_wns.txt
report_tns > $build/reports/place_tns.txt
report_design_area > $build/reports/place_area.txt

write_db $build/place.odb
write_def $build/place.def

# SPINE CUTS
# Nets that span each channel between tile columns, level with the spine, against the 2,005 tracks of M4 and M6
# in the spine's height.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set spine_bottom [[[lindex $tiles 0] getBBox] yMax]
set spine_top [[[lindex $tiles 4] getBBox] yMin]
set cuts {}
for {set column 0} {$column < 3} {incr column} {
    lappend cuts [expr {([[[lindex $tiles $column] getBBox] xMax] + [[[lindex $tiles $column+1] getBBox] xMin]) / 2}]
}
lappend cuts [[[lindex $tiles 3] getBBox] xMax]
set counts [lmap cut $cuts {expr 0}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set boxes [concat [lmap term [$net getITerms] {$term getBBox}] [lmap term [$net getBTerms] {$term getBBox}]]
    if {[llength $boxes] < 2} continue
    set xs [lmap box $boxes {$box xCenter}]
    set ys [lmap box $boxes {$box yCenter}]
    if {[tcl::mathfunc::max {*}$ys] < $spine_bottom || [tcl::mathfunc::min {*}$ys] > $spine_top} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set counts [lmap cut $cuts count $counts {expr {$low < $cut && $high > $cut ? $count + 1 : $count}}]
}
set file [open $build/reports/place_spine_cuts.txt w]
foreach cut $cuts count $counts {
    puts $file [format "cut at x %.1f um: %d nets" [expr {$cut / double($dbu)}] $count]
}
close $file

# SPINE CONGESTION
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt \
    -guide_file $build/place.guide

# Global routes that cross each cut inside the spine, by horizontal layer, against the layer's tracks there.
set horizontal {}
foreach layer {M2 M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [llength [lmap y [$grid getGridY] {
        if {$y <= $spine_bottom || $y >= $spine_top} continue
        set y
    }]]
    dict set horizontal $layer $tracks
}
set crossings {}
set file [open $build/place.guide]
while {[gets $file line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5} {
        lassign $line x1 y1 x2 y2 layer
        if {![dict exists $horizontal $layer]} continue
        set y [expr {($y1 + $y2) / 2}]
        if {$y <= $spine_bottom || $y >= $spine_top} continue
        foreach cut $cuts {
            if {$x1 < $cut && $x2 > $cut} {
                dict set crossings $cut $layer $net 1
            }
        }
    }
}
close $file
set file [open $build/reports/place_spine_routes.txt w]
foreach cut $cuts {
    set line [format "cut at x %.1f um:" [expr {$cut / double($dbu)}]]
    foreach layer [dict keys $horizontal] {
        set used [expr {[dict exists $crossings $cut $layer] ? [dict size [dict get $crossings $cut $layer]] : 0}]
        append line [format " %s %d of %d tracks," $layer $used [dict get $horizontal $layer]]
    }
    puts $file [string trimright $line ,]
}
close $file
