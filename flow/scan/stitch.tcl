# Stitches the placed scan flops into chains by location and writes their definition. The flops are cut into
# bands of equal count from south to north, one band a chain. Each chain runs east through the lower half of its
# band and back west through the upper half, column by column in alternate directions, so both of its ports can
# stay on the west edge. Scan flops have only QN, so every hop inverts.
proc stitch_scan_chains {args} {
    array set option {
        -chains 4
        -scan_in scan_in
        -scan_out scan_out
        -first_stages {}
        -column 2.0
        -file scan_chains.txt
        -shift_edge "set by the parent's clock selector"
    }
    array set option $args
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # FLOPS AND PLACES
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        }
    }
    set chains $option(-chains)
    if {[llength $flops] < 2 * $chains} {
        error "stitch_scan_chains: [llength $flops] scan flops for $chains chains"
    }
    set xmin [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]

    # ORDER
    set flops [lsort -real -index 2 $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * [llength $flops] / $chains}]
        set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
        set band [lrange $flops $first $last]
        set half [expr {[llength $band] / 2}]
        set order {}
        foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {1 -1} {
            set keyed {}
            foreach flop $part {
                lassign $flop inst x y
                set column [expr {int(($x - $xmin) / $option(-column))}]
                set along [expr {$column % 2 ? -$y : $y}]
                lappend keyed [list $inst [expr {$direction * $column}] $along]
            }
            set sorted [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
            lappend order {*}[lmap flop $sorted {lindex $flop 0}]
        }
        lappend orders [keep_synchronizers $order $option(-first_stages)]
    }

    # CONNECTIONS
    set written {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $orders $chain]
        set in_term [$block findBTerm "$option(-scan_in)\[$chain\]"]
        set out_term [$block findBTerm "$option(-scan_out)\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "stitch_scan_chains: no port $option(-scan_in)\[$chain\] or $option(-scan_out)\[$chain\]"
        }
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
        lappend written [list $chain $order]
    }

    write_chain_file $option(-file) $written $option(-scan_in) $option(-scan_out) $option(-shift_edge)
    puts "stitch_scan_chains: [llength $flops] flops on $chains chains of [lmap order $orders {llength $order}]"
}

# A synchronizer's second stage follows its first directly, and no chain ends on a first stage, so that the
# first stage feeds only the second in every mode but shift.
proc keep_synchronizers {order patterns} {
    set firsts {}
    foreach inst $order {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend firsts $inst
            }
        }
    }
    foreach first $firsts {
        set second [second_stage $first]
        if {$second ne "" && [lsearch -exact $order $second] >= 0} {
            set order [lsearch -all -inline -not -exact $order $second]
            set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
        }
    }
    if {[lsearch -exact $firsts [lindex $order end]] >= 0} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

# The scan flop whose D takes the first stage's output, directly or through one inverter or buffer.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[regexp {^(INV|BUF)} [$cell getName]] && [$iterm isInputSignal]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# The port keeps a buffer of its own: the buffer that drove the tied output is moved onto the chain's last QN,
# or a new one is put in.
proc connect_scan_out {term net last} {
    set block [ord::get_db_block]
    set out_net [$term getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        remove_unread_tie $tie_net
    } else {
        if {$driver ne ""} {
            set tie_net $out_net
            $term disconnect
            set out_net [odb::dbNet_create $block "[$term getName]_chain"]
            $term connect $out_net
            remove_unread_tie $tie_net
        }
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set buffer [odb::dbInst_create $block $master "[$term getName]_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }
}

proc remove_unread_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set readers [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $readers] == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

proc write_chain_file {path chains scan_in scan_out shift_edge} {
    set file [open $path w]
    puts $file "# Scan chains of [[ord::get_db_block] getName], written by flow/scan/stitch.tcl after the first global placement."
    puts $file "# Shift edge: $shift_edge."
    puts $file "# Each flop stores its register's own value. Each hop goes through QN, so a bit that enters at scan_in"
    puts $file "# is stored inverted in the flops whose inverted column is 1, and leaves scan_out inverted if the"
    puts $file "# chain's scan_out_inverted is 1."
    foreach entry $chains {
        lassign $entry chain order
        set length [llength $order]
        puts $file ""
        puts $file "chain $chain $scan_in\[$chain\] $scan_out\[$chain\] length $length scan_out_inverted [expr {$length % 2}]"
        puts $file "# position inverted instance"
        set position 0
        foreach inst $order {
            puts $file "$position [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
            incr position
        }
    }
    close $file
}
