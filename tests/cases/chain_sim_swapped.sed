# Positions 10 and 11 of chain 1 name each other's flop.
/^chain 1 /,/^chain 2 /{
/^10 /{
N
s/^10 \([01]\) \([^\n]*\)\n11 \([01]\) \([^\n]*\)$/10 \1 \4\n11 \3 \2/
}
}
