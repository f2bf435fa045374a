set_thread_count 4

# LIBRARIES
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}

# DESIGN
if {[file extension $checkpoint] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $checkpoint
    link_design lrn_tile
} else {
    read_db $checkpoint
}

# MODES AND CORNERS
# Shift is loaded beside func, with scan_en free, so that repair sees the chains and the scan enable tree. A query
# in the constraints that matches nothing stops the session, so that a renamed port or register cannot drop a
# constraint unseen. The constraints are read again once the clock tree is built.
proc matched {query args} {
    set found [$query {*}$args]
    if {![llength $found]} {
        error "constraints: '[string map {::unmatched_ {}} $query] $args' matches nothing"
    }
    return $found
}

proc read_modes {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::unmatched_$query
        interp alias {} $query {} matched ::unmatched_$query
    }
    read_sdc -mode func constraints/lrn_tile_func.sdc
    read_sdc -mode shift constraints/lrn_tile_shift.sdc
    foreach query $queries {
        interp alias {} $query {}
        rename ::unmatched_$query $query
    }
}

read_modes
define_scene func_slow -mode func -liberty $::env(SLOW_LIBS)
define_scene func_fast -mode func -liberty $::env(FAST_LIBS)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit's clock wire value is far above M5's, on which the clock tree runs.
set_wire_rc -clock -layer M5

# LAYERS
# M1 holds the rails and the cells' pins; signals route on M2 to M6, and the tree on M4 to M6. The synthesized
# netlist has no tracks yet, so its session sets none.
if {[file extension $checkpoint] ne ".v"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
}
