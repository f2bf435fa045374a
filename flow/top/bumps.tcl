# BUMP ARRAY
# Bumps stand at 50 um pitch over the whole block, centred on the die. Columns alternate between VDD and VSS, so
# each rail has a bump every 50 um along its columns and its columns lie 100 um apart.
set bump_pitch 50.0
set bump_size 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bump_columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0 [expr {round(($die_width - ($bump_columns - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set bump_y0 [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set bump_nets {VDD VSS}

# STRAP BANDS
# M8 and M9 carry bands of straps at least as wide as a bump. One strap may be at most 2 um wide, and straps wider
# than 1 um need 1 um of space, so a band is a set of 1.6 um straps at 2.64 um pitch. Bands only as wide as a bump
# dropped 2.0% (VDD) and 2.35% (VSS) at floorplan, so the M9 bands fill their column and the M8 bands half a row.
set band_strap 1.6
set band_step 2.64
set pad_straps [expr {int(($bump_size - $band_strap) / $band_step) + 1}]
set pad_span [expr {($pad_straps - 1) * $band_step + $band_strap}]
set column_straps [expr {int(($bump_pitch - 2.0 - $band_strap) / $band_step) + 1}]
set row_straps [expr {int(($bump_pitch / 2 - 1.0 - $band_strap) / $band_step) + 1}]

# FEED POINTS
# Each bump feeds the straps under its footprint, so the sign-off gets one point on every strap of the band at
# three heights within the pad, and the grid analysis one square source of the pad's size.
set bump_sources {VDD {} VSS {}}
set bump_squares {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
    set net [lindex $bump_nets [expr {$column % 2}]]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    for {set row 0} {$row < $bump_rows} {incr row} {
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        dict lappend bump_squares $net [list $x $y]
        for {set strap 0} {$strap < $pad_straps} {incr strap} {
            set strap_x [expr {$x - $pad_span / 2 + $band_strap / 2 + $strap * $band_step}]
            foreach dy [list [expr {-$bump_size / 3}] 0 [expr {$bump_size / 3}]] {
                dict lappend bump_sources $net [list $strap_x [expr {$y + $dy}]]
            }
        }
    }
}
