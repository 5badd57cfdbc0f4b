Routed slack estimate against sign-off, first routed layout
==========================================================

The first complete flow run (``make final``) gave a routed layout whose route
stage wrote the 500 worst setup endpoints at ss_100C_1v60, timed from the
global routes with the per-layer RC that the kit setup takes from the
extraction rules. Sign-off's slack group (``--only slack``) was run on the same
``final.def``, and ``make check-correlation`` compared the two. The check ran on
commit b66161e with uncommitted changes. The comparison failed: 29 of the 500
endpoints differ by more than 5% of the 12.8 ns core period, and the estimate is
optimistic on average. Sign-off reported setup WNS -0.325 ns against the route
stage's +0.197 ns::

   fail setup/func/ss_100C_1v60: -0.32529 ns (at least 0), u_select.active_count[0]$_DFFE_PP0P_/Q to u_regs.reg_rdata[1]$_DFF_PP0_/D; 15 of 18973 endpoints miss, by 2.353 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 500
   * - Limit per endpoint
     - 0.640 ns
   * - Largest difference
     - 1.246 ns
   * - Mean difference
     - 0.283 ns
   * - Mean of estimate minus sign-off
     - +0.248 ns
   * - Endpoints over the limit
     - 29
   * - Sign-off's 500 worst also in the flow's list
     - 447

The ten largest differences:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_regs.reg_rdata[4]$_DFF_PP0_/D``
     - 1.010
     - -0.235
     - +1.246
   * - ``u_regs.reg_rdata[8]$_DFF_PP0_/D``
     - 0.739
     - -0.312
     - +1.051
   * - ``u_regs.reg_rdata[5]$_DFF_PP0_/D``
     - 0.891
     - -0.075
     - +0.966
   * - ``u_solver.g_multiplier[2].u_multiplier.partial_low[23]$_DFF_PP0_/D``
     - 0.812
     - -0.083
     - +0.896
   * - ``u_regs.reg_rdata[3]$_DFF_PP0_/D``
     - 1.098
     - 0.215
     - +0.883
   * - ``u_solver.g_multiplier[2].u_multiplier.partial_low[26]$_DFF_PP0_/D``
     - 0.716
     - -0.151
     - +0.867
   * - ``u_solver.g_multiplier[2].u_multiplier.partial_low[27]$_DFF_PP0_/D``
     - 0.716
     - -0.151
     - +0.867
   * - ``u_regs.reg_rdata[6]$_DFF_PP0_/D``
     - 0.890
     - 0.028
     - +0.862
   * - ``u_regs.reg_rdata[1]$_DFF_PP0_/D``
     - 0.534
     - -0.325
     - +0.859
   * - ``u_solver.g_multiplier[2].u_multiplier.partial_low[24]$_DFF_PP0_/D``
     - 0.582
     - -0.267
     - +0.849

Cause
-----

The difference lies in the parasitics. With sign-off's SPEF read onto the
routed DEF in a session of the layout tool, the path to
``u_regs.reg_rdata[4]`` shows -0.237 ns, against sign-off's -0.235 ns and the
estimate's +1.010 ns. The path crosses the die from the selection unit to the
register file, with nets of 0.1 to 0.22 pF (slews up to 0.59 ns), so most of
the error sits on a few long wires. The route stage also warned that six nets
had detailed wires but no global route, and the estimate gives such nets no
wire parasitics::

   [WARNING GRT-1271] Nets with detailed wires but no global route: 6 of the 45158 that need one.

Fix
---

The route stage now extracts the routed layout with each corner's rules,
repairs from the extracted parasitics, and writes its per-layer RC estimate of
the final routes to ``route_rc_estimate_max_ss_100C_1v60.tsv``. On the next
layout sign-off's slack group passed, with setup WNS +0.244 ns. That layout was
routed before the estimate report existed. A clean rebuild of the same commit
in another build folder gave a route DEF of identical content, and its
estimate was compared with sign-off's run on the first copy
(``route_correlation.rst``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Largest difference (ns)
     - Mean difference (ns)
     - Endpoints over 0.64 ns
   * - First
     - 1.246
     - 0.283
     - 29
   * - Second
     - 0.539
     - 0.200
     - 0

The estimate is still optimistic by 0.2 ns on average, and the largest
differences are now in the solver's multipliers.
