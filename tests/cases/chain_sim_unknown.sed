# Position 0 of chain 0 names a flop that is not in the netlist.
/^chain 0 /,/^chain 1 /s/^0 \([01]\) /0 \1 u_missing./
