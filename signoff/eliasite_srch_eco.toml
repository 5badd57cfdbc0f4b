include = ["signoff/eliasite_srch.limits.toml"]
name = "eliasite_srch_eco"
design = "build/v1.1/tree/design.json"
