set stage_input pins
source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M7 STRAPS
# The rails under the top's cells reach M7 through via stacks where the M7 straps cross them. The stacks take one
# M4 and one M6 track each, so the straps stand 10.8 um apart over the spine.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 10.8 -offset 2.428 -extend_to_boundary

# The rows of a channel between two tiles are cut off from the rest, and the channels are narrower than that pitch,
# so each channel gets a VDD and a VSS strap of its own.
set block [ord::get_db_block]
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        lappend column_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set column_edges [lsort -integer -index 0 $column_edges]
for {set column 1} {$column < [llength $column_edges]} {incr column} {
    set middle [expr {([lindex $column_edges $column-1 1] + [lindex $column_edges $column 0]) / 2.0 / $dbu}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -number_of_straps 2 \
        -offset [expr {$middle - 1.35}] -extend_to_boundary
}

# M8 AND M9 MESH
# M9 carries a band under every bump column, of that column's net. M8 carries a VDD and a VSS band on every bump
# row, one on each side of it, so either net reaches the bump columns over the same distance. The port buffer bands
# along the north and south edges hold short M7 straps only, so each gets one M8 strap of either net of its own.
# Band positions are taken from the die's corner, and the grid's offsets from the core's.
set core [[ord::get_db_block] getCoreArea]
set core_origin [dict create M8 [expr {[$core yMin] / double($dbu)}] M9 [expr {[$core xMin] / double($dbu)}]]
proc add_band {layer net centre count low high} {
    set centre [expr {$centre - [dict get $::core_origin $layer]}]
    set low [expr {$low - [dict get $::core_origin $layer]}]
    set high [expr {$high - [dict get $::core_origin $layer]}]
    set first [expr {$centre - ($count - 1) * $::band_step / 2}]
    set straps {}
    for {set strap 0} {$strap < $count} {incr strap} {
        set position [expr {$first + $strap * $::band_step}]
        if {$position - $::band_strap / 2 >= $low && $position + $::band_strap / 2 <= $high} {
            lappend straps $position
        }
    }
    add_pdn_stripe -grid core -layer $layer -width $::band_strap -pitch $::band_step \
        -spacing [expr {$::band_step - $::band_strap}] -offset [lindex $straps 0] \
        -number_of_straps [llength $straps] -nets $net -extend_to_boundary
}

for {set column 0} {$column < $bump_columns} {incr column} {
    add_band M9 [lindex $bump_nets [expr {$column % 2}]] [expr {$bump_x0 + $column * $bump_pitch}] \
        $column_straps 0 $die_width
}
set edge_inset [expr {[dict get $core_origin M8] + $band_strap}]
set edge_strap [expr {$edge_inset + $band_step + $band_strap / 2}]
set row_span [expr {($row_straps - 1) * $band_step + $band_strap}]
for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    add_band M8 VDD [expr {$y - $row_span / 2 - 0.5}] $row_straps $edge_strap [expr {$die_height - $edge_strap}]
    add_band M8 VSS [expr {$y + $row_span / 2 + 0.5}] $row_straps $edge_strap [expr {$die_height - $edge_strap}]
}
foreach net $bump_nets centre [list $edge_inset [expr {$edge_inset + $band_step}]] {
    add_band M8 $net $centre 1 0 $die_height
    add_band M8 $net [expr {$die_height - $centre}] 1 0 $die_height
}

# Vias between M6 and M7, and between M8 and M9, keep the cut spacing of the rules only at these pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Every tile has its supply pins on M6. The tile grid lays its own M7 straps, twice as dense as the core's, at the
# same place on every tile, and joins them to the pins.
define_pdn_grid -name tiles -macro -cells lrn_tile -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMP FILES
# The grid analysis reads one square source a bump, and the sign-off configuration lists the feed points.
set volts [dict create VDD 0.63 VSS 0.0]
foreach net $bump_nets {
    set file [open $build/bumps_$net.vsrc w]
    foreach point [dict get $bump_squares $net] {
        puts $file [format "%.3f, %.3f, %.1f, %.2f" {*}$point $bump_size [dict get $volts $net]]
    }
    close $file
}
set file [open $build/bumps.toml w]
puts $file "\[power\]"
foreach net $bump_nets {
    set points [lmap point [dict get $bump_sources $net] { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

write_db $build/pdn.odb
