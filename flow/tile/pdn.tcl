set checkpoint build/lrn_tile/floorplan.odb
source flow/tile/read.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, with M5 and M6 straps at a 5.4 um pitch. M1 rails alone dropped 0.46% of
# VDD against the block's 0.4% share, and a 2.7 um M5 pitch that mended it put stacked V1 cuts beside the
# router's (V1.S.3). The M6 straps are the block's supply pins, on which the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db build/lrn_tile/pdn.odb
