set stage_input floorplan
source [file join [file dirname [info script]] read.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

# BANK PORTS
# Each bank port lies on the die edge straight across from the tile pin that it feeds, on the same layer and track,
# so the bank wires are short and never cross. Tiles 0 to 3 take theirs on the south edge, 4 to 7 on the north edge.
set bank_ports 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lrn_tile"} continue
    set north [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
        if {![string match bank_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set box [$iterm getBBox]
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$north ? [$die yMax] : [$die yMin]}]
            place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [um $x] [um $y]] \
                -force_to_die_boundary
            incr bank_ports
        }
    }
}
puts "pins: $bank_ports bank ports placed over their tiles"

# CLOCK AND RESET ENTRY
# The core and scan clocks and the core reset enter on the west edge level with the middle of the spine, where
# their trunks run east.
set spine_bottom [[[$block findInst u_tile0] getBBox] yMax]
set spine_top [[[$block findInst u_tile4] getBBox] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set offset -4
foreach port {apb_clk rst_n core_clk scan_clk test_mode} {
    place_pin -pin_name $port -layer M4 -location [list 0 [um [expr {$spine_middle + $offset * 4 * $pitch}]]] \
        -force_to_die_boundary
    incr offset 2
}

# EAST AND WEST EDGES
# Load issue, lane write and retire leave on the east edge toward the register file. APB and test ports, and the
# resets, take the west edge.
set east_ports [get_ports {ld_* lane_* ret_*}]
set west_ports [get_ports {apb_* irq test_rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2

write_db $build/pins.odb
