source constraints/lrn_top_shift.sdc

set_false_path -from [get_ports scan_en] -to [get_ports scan_out[0]]
