# Shift power: continuous shift of random patterns on scan_clk
[power]
workload = "test=shift"
mode = "shift"
