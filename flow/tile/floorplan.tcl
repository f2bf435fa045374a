set checkpoint build/lrn_tile/synth.v
source flow/tile/read.tcl

# CORE SIZE
# The scan swap comes after the floorplan, so each flop is counted at the size of its scan twin.
set utilization 0.54
set aspect 1.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set width [[[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] getWidth]
    }
    set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
}
set row_height 0.27
set site_width 0.054
set core_width [expr {sqrt($cell_area / $utilization * $aspect)}]
set rows [expr {int(round($core_width / $aspect / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "cells %.1f um2, core %.3f x %.3f um, %d rows" $cell_area $core_width $core_height $rows]

# DIE AND ROWS
# The margin is a whole number of rows and sites, so that the core keeps to the cell grid.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PINS
# Pins run in data-flow order. Lane l of the north edge sits over lane l's word select and mask on the south edge,
# so the rotator and aligner of a lane lie in one column. The clock enters at the middle of the north edge.
suppress_message PPL 70

proc place_row {names edge layers from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

set lanes 32
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend north {*}[port_names vec_valid] {*}[port_names vec_tag*] vec_ready
        lappend north clk
        lappend north {*}[port_names vec_next_valid] {*}[port_names vec_next_tag*]
    }
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend north "vec_data\[$bit\]"
    }
    lappend north "vec_mask\[$lane\]"
}
if {[llength $north] != [llength [get_ports {vec_* clk}]]} {
    error "north edge: [llength $north] pins placed of [llength [get_ports {vec_* clk}]]"
}

set south {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend south {*}[port_names bank_valid] {*}[port_names bank_ready] {*}[port_names bank_tag*]
        lappend south {*}[port_names bank_size*] {*}[port_names bank_signed]
    }
    for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
        lappend south "bank_data\[$bit\]"
    }
    for {set bit [expr {5 * $lane}]} {$bit < 5 * ($lane + 1)} {incr bit} {
        lappend south "bank_sel\[$bit\]"
    }
    lappend south "bank_mask\[$lane\]"
}
if {[llength $south] != [llength [get_ports bank_*]]} {
    error "south edge: [llength $south] pins placed of [llength [get_ports bank_*]]"
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
place_row $north north {M3 M5} $core_left $core_right
place_row $south south {M3 M5} $core_left $core_right

# The four scan chains lie in bands from south to north, each leaving and returning on the west edge, so the
# chain's ports sit at its band. Control and test pins gather at the middle of the edge.
set chains [llength [get_ports scan_in*]]
set band [expr {$core_height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set base [expr {$margin + $chain * $band}]
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] west M4 $base [expr {$base + $band}]
}
set west {}
foreach pattern {rst_n test_rst_n test_mode scan_en cfg_enable evt_*} {
    lappend west {*}[port_names $pattern]
}
set middle [expr {$die_height / 2}]
place_row $west west M4 [expr {$middle - 2.0}] [expr {$middle + 2.0}]

if {[llength [get_ports *]] != [llength $north] + [llength $south] + 2 * $chains + [llength $west]} {
    error "pins: some ports have no place on an edge"
}

# TAPS
# A tap every 25 um in each row keeps every cell well within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db build/lrn_tile/floorplan.odb
