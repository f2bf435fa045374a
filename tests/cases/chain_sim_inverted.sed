# Position 5 of chain 0 has the wrong inversion bit.
/^chain 0 /,/^chain 1 /{
s/^5 0 /5 1 /
t
s/^5 1 /5 0 /
}
