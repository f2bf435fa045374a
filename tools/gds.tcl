read_db $::env(GDS_DESIGN)
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(CELL_GDS) $::env(GDS_OUT)
