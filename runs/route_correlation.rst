Routed slack estimate against sign-off
======================================

The route stage's slack estimate at ss_100C_1v60 (build/flow/reports/route_rc_estimate_max_ss_100C_1v60.tsv) was compared with sign-off's extracted setup slack in the func mode (build/signoff/eliasite_srch/timing/func/ss_100C_1v60/sta.tsv), on the flow's 500 worst endpoints. The estimate uses the per-layer RC that the kit setup takes from the extraction rules. The check ran on commit d047cda.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 500
   * - Limit per endpoint
     - 0.640 ns
   * - Largest difference
     - 0.539 ns
   * - Mean difference
     - 0.200 ns
   * - Mean of estimate minus sign-off
     - +0.197 ns
   * - Endpoints over the limit
     - 0
   * - Sign-off's 500 worst also in the flow's list
     - 436

The ten largest differences:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_solver.g_multiplier[4].u_multiplier.partial_low[17]$_DFF_PP0_/D``
     - 0.959
     - 0.421
     - +0.539
   * - ``u_solver.g_multiplier[4].u_multiplier.partial_low[19]$_DFF_PP0_/D``
     - 1.289
     - 0.750
     - +0.538
   * - ``u_solver.g_multiplier[5].u_multiplier.partial_low[20]$_DFF_PP0_/D``
     - 0.957
     - 0.420
     - +0.536
   * - ``u_solver.sinr_exp[5]$_DFF_PP0_/D``
     - 1.335
     - 0.799
     - +0.536
   * - ``u_solver.g_multiplier[5].u_multiplier.partial_low[21]$_DFF_PP0_/D``
     - 0.785
     - 0.254
     - +0.531
   * - ``u_solver.g_multiplier[4].u_multiplier.partial_low[25]$_DFF_PP0_/D``
     - 1.199
     - 0.672
     - +0.527
   * - ``u_solver.g_multiplier[4].u_multiplier.partial_low[12]$_DFF_PP0_/D``
     - 1.238
     - 0.711
     - +0.527
   * - ``u_solver.sinr_exp[7]$_DFF_PP0_/D``
     - 1.148
     - 0.623
     - +0.525
   * - ``u_solver.g_multiplier[3].u_multiplier.partial_high[17]$_DFF_PP0_/D``
     - 1.190
     - 0.666
     - +0.524
   * - ``u_solver.g_multiplier[4].u_multiplier.partial_low[24]$_DFF_PP0_/D``
     - 1.017
     - 0.494
     - +0.523

Result: PASS.
