include = "signoff/lrn_tile.limits.toml"
design = "designs/lrn_tile.json"
