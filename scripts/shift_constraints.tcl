set result $::env(CONS_RESULT)
set sdc_file $::env(CONS_SDC)

# ENDPOINTS LEFT UNCONSTRAINED ON PURPOSE
# The functional branch of each clock selector gets core_clk, which shift parks low, so its gate never opens.
# Each tile's rst_n reaches only the tile's reset synchronizer, whose output test_mode replaces by test_rst_n.
set allowed {
    {*.u_func_gate.u_cell/ENA} "functional clock gate, its clock parked low"
    {u_tile*/rst_n} "tile reset, bypassed by test_rst_n in test mode"
}

proc finish {verdict} {
    set handle [open $::result w]
    puts $handle $verdict
    close $handle
    puts $verdict
    exit [expr {[string match "* PASS *" $verdict] ? 0 : 1}]
}

proc require {args} {
    foreach path $args {
        if {![file isfile $path]} {
            finish "shift_constraints FAIL missing input $path"
        }
    }
}

# DESIGN
require $sdc_file $::env(CONS_ODB) $::env(CONS_SPEF) $::env(CONS_TILE_LIB)
foreach lib $::env(CONS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(CONS_TILE_LIB)
read_db $::env(CONS_ODB)
read_spef $::env(CONS_SPEF)

# CONSTRAINTS, EXCEPTIONS HELD BACK
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename $command held_$command
    proc $command {args} [format {
        set frame [info frame -1]
        set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
        set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
        lappend ::exceptions [list %s $file $line $args]
    } $command]
}
set ::env(SIGNOFF_MODE) shift
source $sdc_file
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

set problems {}
set figures {}

# CLOCK
set clock [get_clocks -quiet scan_clk]
if {$clock eq ""} {
    lappend problems "no clock scan_clk"
} else {
    set period [get_property $clock period]
    if {abs($period - 10000) > 0.5} {
        lappend problems "scan_clk period $period ps, not 10000"
    }
    if {![get_property $clock is_propagated]} {
        lappend problems "scan_clk is not propagated"
    }
    lappend figures [format "scan_clk %.0f ps, propagated" $period]
}

# EXCEPTIONS
# Each exception needs a comment above it, or above the commands it stands with, and must match paths that exist.
# A false path must leave none of its paths timed.
proc path_ends {arguments delay args} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    llength [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$filter]
}

proc reasoned {lines line} {
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $lines $at]]
        if {[string match {#*} $text]} {
            return 1
        }
        if {$text eq ""} {
            return 0
        }
    }
    return 0
}

set checked 0
foreach exception $exceptions {
    lassign $exception command file line arguments
    incr checked
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set place "[file tail $file]:$line"
    if {![reasoned $lines $line]} {
        lappend problems "$command at $place has no written reason above it"
    }
    set delay [expr {"-hold" in $arguments ? "min" : ("-setup" in $arguments ? "max" : "min_max")}]
    set before [path_ends $arguments $delay -unconstrained]
    held_$command {*}$arguments
    set after [path_ends $arguments $delay]
    if {$before == 0} {
        lappend problems "$command at $place matches no path"
    } elseif {$command eq "set_false_path" && $after != 0} {
        lappend problems "$command at $place leaves $after of $before path ends timed"
    }
    lappend figures "$command at $place: $before path ends, $after timed after it"
}

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
}
set count 0
set listed 0
set pins {}
foreach row [split $report \n] {
    set row [string trim $row]
    if {$row eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $row -> count]} {
        continue
    }
    if {[regexp {^\S+$} $row]} {
        lappend pins $row
        continue
    }
    lappend problems "check_setup line not read: '$row'"
}
if {[llength $pins] != $count} {
    lappend problems "check_setup names [llength $pins] endpoints for a count of $count"
}
foreach pin $pins {
    set reason ""
    foreach {pattern why} $allowed {
        if {[string match $pattern $pin]} {
            set reason $why
        }
    }
    if {$reason eq ""} {
        lappend problems "unconstrained endpoint $pin"
    } else {
        incr listed
    }
}
lappend figures "unconstrained endpoints $count, $listed of them listed"

if {$checked == 0} {
    lappend problems "no exception read from $sdc_file"
}
if {[llength $problems]} {
    finish "shift_constraints FAIL [join $problems {; }]"
}
finish "shift_constraints PASS [join $figures {; }]"
