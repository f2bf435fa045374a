# A chain line cut short.
/^chain 1 /i\
chain 1 scan_in[1] scan_out[1] length
