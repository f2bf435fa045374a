set checkpoint build/lrn_tile/pdn.odb
source flow/tile/read.tcl

# SCAN FLOPS
# The two flops of the reset synchronizer stay plain and off the chains.
source flow/scan/swap.tcl
swap_scan_flops scan_en {u_rst.*}
global_connect

write_db build/lrn_tile/scan.odb
