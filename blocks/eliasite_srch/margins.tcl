# Stage margins and clock bounds

# Floorplan
# Starting utilization of the outline, fixed at RTL freeze
set floorplan(utilization_pct) 46.0
set floorplan(utilization_tolerance_pct) 1.0

# Placement
# Setup WNS may fall this far from placement to sign-off: the clock tree margin and the tree's 0.25 ns skew target,
# which the ideal clocks of placement do not see
set margin(place) 1.19

# Clock tree
# Setup WNS may fall this far from the clock tree to sign-off: the global-route margin and 0.3 ns for routes that
# detour around the macros and congested bins, which the placement estimate does not see
set margin(cts) 0.94
# Widest spread of clock arrival among the registers behind one clock gate or root net: 5% of the core period,
# which setup repair after the tree absorbs and hold repair at the fast corner covers
set clock(skew_ns) 0.64
# Longest insertion delay at the slow corner, derived in the Clock tree section of the Eliasite-SRCH plan
set clock(latency_ns) 4.0
# Most buffers and inverters in the core clock tree, gates apart: half of the 1,369 that the clock check counts
# on the layout of release 1.1 (run release-1.1)
set clock(tree_cells) 684

# Global route
# Setup WNS may fall this far from global route to sign-off: the correlation limit below, since no endpoint's
# estimate may move further than that from its extracted slack
set margin(groute) 0.64

# Route
# Estimated against extracted setup slack, per endpoint: 5% of the 12.8 ns core period
set correlation(limit_ns) 0.64
