lassign $argv level netlist sdc
set sources [lrange $argv 3 end]
set reports [file join [file dirname $netlist] reports]
file mkdir $reports

set_thread_count 4

# LIBRARIES
# The kit's slow Liberty of every threshold comes first, then the timing views of hardened blocks.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Scan flops come only from the swap after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# REGISTERS
# Registers keep their names and polarity, so that the sign-off register check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $level {*}$sources
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        read_rtl -blackbox $module
    }
}

# HIERARCHY
# A module named here stays one unit, so that its logic is placed where the floorplan puts it.
if {[info exists ::env(KEEP_MODULES)]} {
    set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_tns > $reports/synth_tns.txt
write_register_record $reports/synth_registers.txt

write_netlist $netlist
