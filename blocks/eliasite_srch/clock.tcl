# Eliasite-SRCH clock plan

# Bound the clock slew at the registers
# The tree builder aims at about 0.77 of this slow-corner limit (0.146 ns), and the typical corner reads about
# 0.8 of the slow corner's slew, which keeps every sink near 0.12 ns there, under sign-off's 0.15 ns.
set flow(clock_slew) 0.19

# Build the trees of core_clk, fe_clk and apb_pclk without clkbuf_2
# With it the core clock's tree took 13 levels and 5.04 ns of insertion delay at the deepest register,
# one level and 0.22 ns more than without it, for the same data slack.
set flow(tree_buffers) [lsearch -all -inline -not $kit(clock_buffers) *clkbuf_2]
set flow(tree_skew) 0.25

# Set the tree's own checks
set flow(scan_enable_fanout) [flow_env FLOW_SCAN_EN_FANOUT 64]
set flow(macro_clock_offset) [flow_env FLOW_SRAM_CLOCK_OFFSET 0.3]
