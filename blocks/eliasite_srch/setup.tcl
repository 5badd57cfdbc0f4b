# Eliasite-SRCH flow settings

# Corners
set flow(corner) [flow_env FLOW_CORNER ss_100C_1v60]
set flow(corners) {ss_100C_1v60 ff_n40C_1v95}

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist at 46%. A trial with FLOW_OUTLINE=derived
# sizes the core from the netlist at hand instead.
set flow(utilization) 0.46
set flow(aspect) 1.6
set flow(outline) [flow_env FLOW_OUTLINE frozen]
set flow(frozen_core) {2817.50 1759.84}
set flow(core_margin) [list [expr {44 * 0.46}] [expr {8 * 2.72}]]
set flow(site_size) {0.46 2.72}
set flow(channel) 60.0
set flow(pin_order) $flow(block)/pin_order.cfg
set flow(pin_layer) met2
set flow(pin_track) {0.23 0.46}
set flow(pin_y) 0.5
set flow(pin_size) {0.28 1.0}
set flow(tap_distance) 14
set flow(tap_halo) {2.76 2.72}

# Power grid
set flow(macro_supplies) {vccd1 vssd1}
set flow(ring) {-layers {met4 met5} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}}
set flow(rails) {-layer met1 -width 0.48 -followpins}
set flow(straps) {
    {-layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_core_ring}
    {-layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_core_ring}
}
set flow(grid_connects) {{met1 met4} {met4 met5}}
set flow(macro_halo) {1.0 1.0 1.0 1.0}
set flow(macro_connects) {{met4 met5}}

# Placement
set flow(routing_layers) {-signal met1-met4 -clock met3-met4}
set flow(place_density) [flow_env FLOW_PLACE_DENSITY 0.60]

# Scan: chains 0 to 7 on core_clk, 8 on apb_pclk, 9 on fe_clk
# Synchronizer stages are srch_sync_bit instances (u_sync*) and the stages of srch_reset_sync.
set flow(scan_enable) scan_en
set flow(test_ports) {scan_en test_mode}
set flow(scan_ports) {scan_in scan_out}
set flow(scan_chains) {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_pclk fe_clk}
set flow(scan_band) 60
set flow(synchronizers) {u_sync|reset_sync|\.stage[12]}

# Spare cells: every spare cell and net is named by this prefix
set flow(spare_prefix) spare_g

# Clock tree and its repair
set flow(hold_margin) [flow_env FLOW_HOLD_MARGIN 0.1]
# Repair setup after the tree on the failing paths alone. A broad repair there resized about 4,000 cells
# on paths that met, to mend a few ends that missed by 0.5 ns.
set flow(cts_repair) -few_cells

# Global route
# Take capacity off the lower layers for the global route alone. The placer never reads these, so it
# does not inflate the cells for them.
set flow(groute_adjustments) {met1 0.45 met2 0.35 met3-met4 0.10}
set flow(antenna_iterations) 5
set flow(antenna_ratio_margin) 30
# Keep slew margin for the antenna cells that detailed routing adds. The margin also covers the estimate,
# which read 0.83 ns on a long scan input net that sign-off put at 1.10.
set flow(groute_slew_margin) 30
set flow(groute_cap_margin) 20
set flow(groute_repair) -few_cells

# Detailed route
set flow(route_layers) {-bottom_routing_layer met1 -top_routing_layer met4}
