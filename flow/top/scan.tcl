set stage_input pdn
source [file join [file dirname [info script]] read.tcl]

# SCAN FLOPS
# The two flops of each reset synchronizer stay plain and off the chains.
source flow/scan/swap.tcl
swap_scan_flops scan_en {u_core_rst.* u_apb_rst.*}
global_connect

write_db $build/scan.odb
