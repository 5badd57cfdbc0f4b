include = ["signoff/eliasite_srch.limits.toml", "signoff/eliasite_srch.common.toml"]
name = "eliasite_srch_eco"
design = "build/v1.1/tree/design.json"

[files]
synth = "build/v1.1/synth/eliasite_srch.v"
def = "build/v1.1/flow/final.def"
gds = "build/v1.1/flow/final.gds"

# Hand-off views of release 1.1, committed by make eco-views-release
[[rebuilt]]
committed = "views/v1.1/eliasite_srch.lef"
built = "build/v1.1/flow/views/eliasite_srch.lef"

[[rebuilt]]
committed = "views/v1.1/eliasite_srch_*.lib"
built = "build/v1.1/flow/views/eliasite_srch_*.lib"

# The change adds cells to the released layout and moves none of its cells, pins or tree
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.sinr_min*", "u_regs.u_gate_sinr_min*"]
reason = "the SINR floor register and its clock gate are new sinks of the core clock tree"

# The change's own figures, bounded by the estimate of 150 to 300 cells: no released cell moves,
# is removed or resized, and each new cell touches up to four nets (its output, two inputs that it
# joins and one neighbour's net that the router moves)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
