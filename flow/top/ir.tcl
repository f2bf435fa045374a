set stage_input $::env(TOP_IR_STAGE)
source [file join [file dirname [info script]] read.tcl]

# M8 AND M9 RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the grid analysis. The sign-off takes 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# POWER
# Until the workload's power is known, each tile draws 2.2 W/mm2 over its outline and the die as a whole 1.4 W/mm2.
# The top's share is spread by area over its placed cells or, before placement, over the taps alone, which stand
# evenly in every row.
set block [ord::get_db_block]
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        if {[$inst isPlaced]} { incr placed } else { incr unplaced }
    }
}
set taps_only [expr {$unplaced > $placed}]
set dbu [$block getDbUnitsPerMicron]
set tile_density 2.2
set die_density 1.4
set die_area [expr {[[$block getDieArea] area] / double($dbu) / $dbu}]
set tile_power 0.0
set top_cells {}
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set power [expr {$tile_density * $area * 1e-6}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set tile_power [expr {$tile_power + $power}]
    } elseif {[$inst isPlaced] && (!$taps_only || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE})} {
        lappend top_cells $inst $area
        set top_area [expr {$top_area + $area}]
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
set top_power [expr {$die_density * $die_area * 1e-6 - $tile_power}]
foreach {inst area} $top_cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_power * $area / $top_area}]
}
puts [format "ir: tiles %.1f mW, top cells %.1f mW, die %.1f mW" [expr {$tile_power * 1e3}] \
    [expr {$top_power * 1e3}] [expr {($tile_power + $top_power) * 1e3}]]

# DROP
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $build/bumps_$net.vsrc \
        -voltage_file $build/ir_${stage_input}_$net.csv -enable_em
}
