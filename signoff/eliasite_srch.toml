include = ["signoff/eliasite_srch.limits.toml", "signoff/eliasite_srch.common.toml"]
design = "design.json"

# Build folders; a trial layout is signed off with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "build/synth/eliasite_srch.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Hand-off views, committed by make views-release and rebuilt by make views
[[rebuilt]]
committed = "views/eliasite_srch.lef"
built = "$flow/views/eliasite_srch.lef"

[[rebuilt]]
committed = "views/eliasite_srch_*.lib"
built = "$flow/views/eliasite_srch_*.lib"
