set stage_input netlist
source [file join [file dirname [info script]] read.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc um {value} { expr {round($value * $::dbu)} }

# TILES BY QUERY
# Tile i serves bank i: 0 to 3 are the south row and 4 to 7 the north row, west to east.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrn_tile"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
    error "floorplan: expected 8 lrn_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# SIZES
# West region: APB, clock and reset entry, test ports. East region: R5 and the east pins. The spine carries one
# merged vector of about 1,100 wires a cut, besides the select inputs, on M4 and M6.
set west_width [um 20.0]
set east_width [um 30.0]
set channel_width [um 10.0]
set spine_height [um 55.08]
set edge_band [um 4.32]
set halo [um 1.08]

# The die is first made taller by one step of the track grid, which the north row may need to reach its tracks,
# and cut down to the north band once the tiles stand.
set track_step [um 2.16]
set die_width [expr {$west_width + 4 * $tile_width + 3 * $channel_width + $east_width}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]
set die_height [expr {2 * $edge_band + 2 * $tile_height + $spine_height + $track_step}]
set to_um [expr {1.0 / $dbu}]

# The rows stop one row short of the north and south edges, so the outermost rails lie inside the die and get
# their vias.
proc make_die {} {
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$::die_width * $::to_um}] [expr {$::die_height * $::to_um}]] \
        -core_area [list 0 [expr {$::row_height * $::to_um}] [expr {$::die_width * $::to_um}] \
            [expr {($::die_height - $::row_height) * $::to_um}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
make_die

# TILE PLACEMENT
# A tile goes on the nearest site and row position where every signal pin lies on the top's track of its layer, so
# the top's wires meet the pins without jogs. It moves only west, which keeps the channels at most 10 um, and the
# north row only north, which keeps the spine at least its height. The north row is mirrored (MX), so every tile's
# lane pins face the spine and its bank pins the die edge.
proc off_track_pins {inst {stop_at 0}} {
    set misses 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$::block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set pattern [$grid getGridPatternX 0]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set pattern [$grid getGridPatternY 0]
        }
        lassign $pattern origin count step
        if {($centre - $origin) % $step != 0} {
            incr misses
            if {$misses == $stop_at} break
        }
    }
    return $misses
}

proc place_on_track {inst x y orient north} {
    set x [expr {($x / $::site_width) * $::site_width}]
    set y [expr {(($y + ($north ? $::row_height - 1 : 0)) / $::row_height) * $::row_height}]
    for {set dy 0} {$dy < 32} {incr dy} {
        for {set dx 0} {$dx < 64} {incr dx} {
            set try_x [expr {$x - $dx * $::site_width}]
            set try_y [expr {$north ? $y + $dy * $::row_height : $y - $dy * $::row_height}]
            $inst setOrient $orient
            $inst setLocation $try_x $try_y
            if {[off_track_pins $inst 1] == 0} {
                $inst setPlacementStatus FIRM
                return [list $try_x $try_y]
            }
        }
    }
    error "floorplan: no on-track place for [$inst getName] near $x $y"
}

set south_y $edge_band
set north_y [expr {$edge_band + $tile_height + $spine_height}]
set column_x [list $west_width]
foreach entry $tiles {
    lassign $entry index inst
    set column [expr {$index % 4}]
    if {$index < 4} {
        lassign [place_on_track $inst [lindex $column_x $column] $south_y R0 0] x y
        lappend column_x [expr {$x + $tile_width + $channel_width}]
    } else {
        lassign [place_on_track $inst [lindex $column_x $column] $north_y MX 1] x y
        set north_top [expr {$y + $tile_height}]
    }
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {$x * $to_um}] \
        [expr {$y * $to_um}]]
}
set die_height [expr {(($north_top + $edge_band + $row_height - 1) / $row_height) * $row_height}]
make_die
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um" [expr {$die_width * $to_um}] \
    [expr {$die_height * $to_um}] [expr {([[[lindex $tiles 4 1] getBBox] yMin] - $south_y - $tile_height) * $to_um}]]

# ROWS AND TAPS
# The halo keeps cells off the tile edges, so the router reaches the dense north pins from the spine.
set halo_um [expr {$halo * $to_um}]
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo_um -halo_width_y $halo_um

# CLOCK SELECTORS
# Each tile's selector sits in the spine beside the tile's clock pin, so tile clocks leave the balanced tree at the
# same point of every tile. The scan clock inverter and the top's core selector sit at the middle of the spine, where
# the tree starts, and the APB selector beside the APB logic in the west region.
proc place_group {prefix x y} {
    set members {}
    foreach inst [$::block getInsts] {
        if {[string match "${prefix}.*" [$inst getName]]} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "floorplan: no cells under $prefix"
    }
    set x [expr {($x / $::site_width) * $::site_width}]
    set y [expr {($y / $::row_height) * $::row_height}]
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$x - (($width / 2) / $::site_width) * $::site_width}]
    set orient ""
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
            break
        }
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
        place_inst -name [$inst getName] -location [list [expr {$x * $::to_um}] [expr {$y * $::to_um}]] \
            -orientation $orient -status FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

foreach entry $tiles {
    lassign $entry index inst
    set box [[$inst findITerm clk] getBBox]
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$index < 4} {
        set clock_y [expr {[[$inst getBBox] yMax] + $halo}]
    } else {
        set clock_y [expr {[[$inst getBBox] yMin] - $halo - $row_height}]
    }
    place_group u_tile_clk$index $clock_x $clock_y
}

set spine_bottom [[[lindex $tiles 0 1] getBBox] yMax]
set spine_top [[[lindex $tiles 4 1] getBBox] yMin]
set middle_x [expr {([[[lindex $tiles 1 1] getBBox] xMax] + [[[lindex $tiles 2 1] getBBox] xMin]) / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
place_group u_scan_clk_inv $middle_x $middle_y
place_group u_core_clk $middle_x [expr {$middle_y - 2 * $row_height}]
place_group u_apb_clk [expr {$west_width / 2}] $middle_y

# CHECKS
foreach entry $tiles {
    set inst [lindex $entry 1]
    if {[off_track_pins $inst]} {
        error "floorplan: [$inst getName] has pins off track"
    }
}
report_design_area

write_db $build/floorplan.odb
