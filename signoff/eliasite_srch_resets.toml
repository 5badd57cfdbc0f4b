# Release 1.3.2: release 1.3.1's software abort and the APB reset's refusal of a held access, as a metal-only
# change on release 1.3's final layout
include = ["signoff/eliasite_srch.limits.toml", "signoff/eliasite_srch.common.toml"]
design = "eco/resets/design.json"

# Build folders: the patched sources and their synthesis, and the changed layout
[vars]
change = "build/resets"
flow = "build/resets/flow"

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
except = ["spare_g06_ff0", "spare_g06_ff1", "spare_g06_ff2"]
reason = "a metal-only change: the spares are rewired on mcon to met3, and every cell, the fill, the clock tree's cells, the pins and the masks from via3 up stay as in release 1.3; the three spare flops of group 06 that the bridge takes move from their group's gated core clock to an apb_pclk leaf of the bridge"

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
max = 50

# Hand-off views of release 1.3.2, committed beside release 1.3's
[[rebuilt]]
committed = "views/1.3.2/eliasite_srch.lef"
built = "$flow/views/eliasite_srch.lef"

[[rebuilt]]
committed = "views/1.3.2/eliasite_srch_*.lib"
built = "$flow/views/eliasite_srch_*.lib"
