# Release 1.3.1: a software abort of a waiting job, as a metal-only change on release 1.3's final layout
include = ["signoff/eliasite_srch.limits.toml", "signoff/eliasite_srch.common.toml"]
design = "eco/abort/design.json"

# Build folders: the patched sources and their synthesis, and the changed layout
[vars]
change = "build/abort"
flow = "build/abort/flow"

# The equivalence reference is the patched RTL's synthesis, which is not laid out
[files]
synth = "$change/synth/eliasite_srch.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Release 1.3's final layout, after its ECO stage and with its fill, kept under its own name
# The layers listed here are those that must not change: the change draws on mcon to met3 alone.
[frozen]
start = "$change/start/eliasite_srch_1.3.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "a metal-only change: the spares are rewired on mcon to met3, and every cell, the fill, the clock tree, the pins and the masks from via3 up stay as in release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's new nets, the nets that it joins or cuts, and the tie nets of its spare groups
[[goal]]
figure = "nets_rerouted"
max = 40

# Hand-off views of release 1.3.1, committed beside release 1.3's
[[rebuilt]]
committed = "views/1.3.1/eliasite_srch.lef"
built = "$flow/views/eliasite_srch.lef"

[[rebuilt]]
committed = "views/1.3.1/eliasite_srch_*.lib"
built = "$flow/views/eliasite_srch_*.lib"

# Release 1.3.1's bridge, as release 1.3's, reads apb_psel alone
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on apb_psel and raises apb_pready at the earliest in its second cycle, the first of the access phase, so apb_penable carries nothing that it needs"
