# Position 1 of chain 0 names the flop of position 0 again.
/^chain 0 /,/^chain 1 /{
/^0 /{
N
s/^0 \([01]\) \([^\n]*\)\n1 \([01]\) .*$/0 \1 \2\n1 \3 \2/
}
}
