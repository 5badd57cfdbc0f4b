include = ["signoff/eliasite_srch.limits.toml", "signoff/eliasite_srch.common.toml"]
design = "design.json"

[files]
synth = "build/synth/eliasite_srch.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Hand-off views, committed by make views-release and rebuilt by make views
[[rebuilt]]
committed = "views/eliasite_srch.lef"
built = "build/flow/views/eliasite_srch.lef"

[[rebuilt]]
committed = "views/eliasite_srch_*.lib"
built = "build/flow/views/eliasite_srch_*.lib"
