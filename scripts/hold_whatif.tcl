set stage_input route
set clock_tree_built 1
source flow/top/read.tcl
set_thread_count 4
read_spef $build/route.spef
read_sdc $::env(TOP_FLOW_SDC)

proc count_misses {label} {
    foreach corner {slow fast} {
        set paths [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -scenes [list $corner]]
        set groups [dict create]
        foreach path $paths {
            set start [get_full_name [$path startpoint]]
            if {[regexp {^(bank|ld_|scan_|apb_)} $start -> kind]} {
            } elseif {[string first / $start] < 0} {
                set kind other_port
            } else {
                set kind register
            }
            set end [get_full_name [$path endpoint]]
            set where [expr {[string match u_tile* $end] ? "tile" : "top"}]
            dict incr groups "$kind->$where"
        }
        set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0}]
        puts "WHATIF $label $corner total [llength $paths] worst [format %.1f [sta::time_sta_ui $worst]] [lsort -stride 2 -index 0 $groups]"
    }
}


# AS BUILT
count_misses propagated

# NO DERATE ON THE CLOCK NETWORK
set_timing_derate -early -clock -cell_delay 1.0
set_timing_derate -late -clock -cell_delay 1.0
set_timing_derate -early -clock -net_delay 1.0
set_timing_derate -late -clock -net_delay 1.0
count_misses clock_underated

# IDEAL CLOCKS: EVERY REGISTER AND THE REFERENCE AT THE SAME TIME
unset_propagated_clock [all_clocks]
count_misses ideal
