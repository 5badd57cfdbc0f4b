Routed slack estimate against sign-off
======================================

The route stage's slack estimate at ss_100C_1v60 (build/flow/reports/route_rc_estimate_max_ss_100C_1v60.tsv) was compared with sign-off's extracted setup slack in the func mode (build/signoff/eliasite_srch/timing/func/ss_100C_1v60/sta.tsv), on the flow's 500 worst endpoints. The estimate uses the per-layer RC that the kit setup takes from the extraction rules. The check ran on commit 6a905a0 with uncommitted changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 500
   * - Limit per endpoint
     - 0.640 ns
   * - Largest difference
     - 0.542 ns
   * - Mean difference
     - 0.242 ns
   * - Mean of estimate minus sign-off
     - +0.242 ns
   * - Endpoints over the limit
     - 0
   * - Sign-off's 500 worst also in the flow's list
     - 470

The ten largest differences:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_delay_line.g_lane[10].u_lane.sums[2][9]$_DFF_PP0_/RESET_B``
     - 1.044
     - 0.502
     - +0.542
   * - ``u_delay_line.g_lane[10].u_lane.sums[2][10]$_DFF_PP0_/RESET_B``
     - 1.045
     - 0.503
     - +0.542
   * - ``u_delay_line.g_lane[10].u_lane.sums[2][12]$_DFF_PP0_/RESET_B``
     - 1.046
     - 0.504
     - +0.542
   * - ``u_delay_line.g_lane[10].u_lane.sums[2][11]$_DFF_PP0_/RESET_B``
     - 1.045
     - 0.503
     - +0.541
   * - ``u_delay_line.g_lane[10].u_lane.sums[3][12]$_DFF_PP0_/RESET_B``
     - 1.046
     - 0.505
     - +0.541
   * - ``u_delay_line.g_lane[10].u_lane.sums[3][11]$_DFF_PP0_/RESET_B``
     - 1.054
     - 0.519
     - +0.536
   * - ``u_delay_line.g_lane[13].u_lane.sums[0][12]$_DFF_PP0_/RESET_B``
     - 0.924
     - 0.438
     - +0.486
   * - ``u_delay_line.g_lane[13].u_lane.sums[1][12]$_DFF_PP0_/RESET_B``
     - 0.924
     - 0.439
     - +0.485
   * - ``u_delay_line.g_lane[13].u_lane.sums[0][13]$_DFF_PP0_/RESET_B``
     - 0.925
     - 0.440
     - +0.485
   * - ``u_delay_line.g_lane[13].u_lane.sums[1][13]$_DFF_PP0_/RESET_B``
     - 0.925
     - 0.440
     - +0.485

Result: PASS.
