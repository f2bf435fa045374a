include = "signoff/lrn_top.limits.toml"
design = "designs/lrn_top.json"
