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

# Release 1.3's bridge reads apb_psel alone
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on apb_psel and raises apb_pready at the earliest in its second cycle, the first of the access phase, so apb_penable carries nothing that it needs"
