# The top's chain file ends before the APB chain 39.
/^chain 39 /,$d
