Routed slack estimate against sign-off
======================================

The route stage's slack estimate at ss_100C_1v60 (build/flow/reports/route_rc_estimate_max_ss_100C_1v60.tsv) was compared with sign-off's extracted setup slack in the func mode (build/signoff/eliasite_srch/timing/func/ss_100C_1v60/sta.tsv), on the flow's 500 worst endpoints. The estimate uses the per-layer RC that the kit setup takes from the extraction rules. The check ran on commit 0e06eed with uncommitted changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 500
   * - Limit per endpoint
     - 0.640 ns
   * - Largest difference
     - 0.496 ns
   * - Mean difference
     - 0.217 ns
   * - Mean of estimate minus sign-off
     - +0.217 ns
   * - Endpoints over the limit
     - 0
   * - Sign-off's 500 worst also in the flow's list
     - 466

The ten largest differences:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[13]$_DFF_PP0_/D``
     - 1.005
     - 0.509
     - +0.496
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[12]$_DFF_PP0_/D``
     - 1.161
     - 0.685
     - +0.476
   * - ``u_solver.g_multiplier[5].u_multiplier.partial_low[20]$_DFF_PP0_/D``
     - 1.221
     - 0.750
     - +0.471
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[15]$_DFF_PP0_/D``
     - 1.043
     - 0.578
     - +0.465
   * - ``u_solver.g_multiplier[5].u_multiplier.partial_low[21]$_DFF_PP0_/D``
     - 1.078
     - 0.620
     - +0.457
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[17]$_DFF_PP0_/D``
     - 0.814
     - 0.365
     - +0.450
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[10]$_DFF_PP0_/D``
     - 1.217
     - 0.771
     - +0.445
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[18]$_DFF_PP0_/D``
     - 1.262
     - 0.822
     - +0.441
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[11]$_DFF_PP0_/D``
     - 1.063
     - 0.622
     - +0.441
   * - ``u_solver.g_multiplier[1].u_multiplier.partial_high[21]$_DFF_PP0_/D``
     - 0.865
     - 0.425
     - +0.440

Result: PASS.
