set checkpoint build/lrn_tile/pdn.odb
source flow/tile/read.tcl

# Bad input: no global_connect after the swap, so the new scan flops have open supply pins and placement
# must fail.

# SCAN FLOPS
# The two flops of the reset synchronizer stay plain and off the chains.
source flow/scan/swap.tcl
swap_scan_flops scan_en {u_rst.*}

write_db build/lrn_tile/scan.odb
