# Shift power: continuous shift of random patterns on scan_clk. The core clock of the run is set to the scan
# period, because a tile's clock port carries scan_clk in shift and is signed off at 10 ns there.
[power]
workload = "test=shift +period_ns=10"
mode = "shift"
