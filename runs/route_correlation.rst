Routed slack estimate against sign-off
======================================

The route stage's slack estimate at ss_100C_1v60 (build/flow/reports/final_rc_estimate_max_ss_100C_1v60.tsv) was compared with sign-off's extracted setup slack in the func mode (build/signoff/eliasite_srch/timing/func/ss_100C_1v60/sta.tsv), on the flow's 500 worst endpoints. The estimate uses the per-layer RC that the kit setup takes from the extraction rules. The check ran on commit 91d7db1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 500
   * - Limit per endpoint
     - 0.640 ns
   * - Largest difference
     - 0.713 ns
   * - Mean difference
     - 0.169 ns
   * - Mean of estimate minus sign-off
     - -0.007 ns
   * - Endpoints over the limit
     - 5
   * - Sign-off's 500 worst also in the flow's list
     - 395

The ten largest differences:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_solver.g_multiplier[5].u_multiplier.result[33]$_DFF_PP0_/D``
     - 0.464
     - 1.177
     - -0.713
   * - ``u_solver.g_multiplier[5].u_multiplier.result[35]$_DFF_PP0_/D``
     - 0.165
     - 0.869
     - -0.704
   * - ``u_solver.g_multiplier[5].u_multiplier.result[32]$_DFF_PP0_/D``
     - 0.457
     - 1.143
     - -0.686
   * - ``u_solver.g_multiplier[5].u_multiplier.result[34]$_DFF_PP0_/D``
     - 0.453
     - 1.127
     - -0.675
   * - ``u_solver.g_multiplier[5].u_multiplier.result[31]$_DFF_PP0_/D``
     - 0.419
     - 1.086
     - -0.667
   * - ``u_solver.g_multiplier[2].u_multiplier.result[32]$_DFF_PP0_/D``
     - 0.508
     - 0.981
     - -0.473
   * - ``u_solver.g_multiplier[2].u_multiplier.result[35]$_DFF_PP0_/D``
     - 0.244
     - 0.707
     - -0.463
   * - ``u_solver.g_multiplier[5].u_multiplier.result[37]$_DFF_PP0_/D``
     - 0.162
     - 0.623
     - -0.461
   * - ``u_solver.g_multiplier[4].u_multiplier.result[32]$_DFF_PP0_/D``
     - 0.502
     - 0.961
     - -0.458
   * - ``u_solver.g_multiplier[4].u_multiplier.result[31]$_DFF_PP0_/D``
     - 0.570
     - 1.018
     - -0.448

Result: FAIL.

Estimate against sign-off, before and after the RC fix
------------------------------------------------------

Before the fix, the route stage's estimate was optimistic by 0.217 ns on average (commit 3b67e6d, THREADS=4). Two causes were found by comparing the endpoint ``u_solver.g_multiplier[1].u_multiplier.partial_high[13]$_DFF_PP0_/D`` stage by stage, once with the estimate and once with sign-off's SPEF read into the same session. With sign-off's SPEF, the flow's timer gave the endpoint's slack within 2 ps of sign-off's. Cell delays, slews and derates agreed wherever the loads agreed, and the corner and SDC derates were the same in both.

The first cause was in the kit setup. The extraction rules give coupling, fringe and resistance for each edge of a wire, and the setup took one edge's resistance as the whole wire's, half the whole-wire value. Per-layer capacitance came out at 0.11 to 0.14 fF/um, against 0.19 fF/um that sign-off extracted per routed micron. On the compared path the clock nets were up to 40% light (the clock root's net read 0.097 pF against 0.158 pF), so the launch clock arrived 0.69 ns early in the estimate, and one data net read 0.016 pF against 0.042 pF.

The second cause was in the route stage. After each extraction, the estimates that follow were left on the last rules file read, which is the fast corner's. The estimate that this record checks, and the routed repairs' estimates of the nets they change, used the fast corner's rules at the slow corner. The route stage now gives each corner its own per-layer values back after every extraction.

On the 3b67e6d layout, global routes were longer than the routes they became, 2.3 times on nets under 2 fF and 1.1 times on nets over 0.1 pF. With whole-wire values and half the tracks beside each wire in use, the estimate on the global routes of the 3b67e6d layout was 0.625 ns pessimistic on average, although a Steiner-tree estimate with the same values read +0.055 ns. The kit setup was therefore first changed to price a lone wire (both edges' fringe, no coupling) with the whole-wire resistance. On the 3b67e6d layout that estimate read -0.049 ns on average, and the table below gives it on commit 7b9e466.

The after column was run on commit 7b9e466 with THREADS=4. Slacks are in ns. The groute and route rows are the flow's own summaries at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3b67e6d)
     - After (7b9e466)
   * - Mean of estimate minus sign-off
     - +0.217
     - -0.055
   * - Mean difference
     - 0.217
     - 0.141
   * - Largest difference
     - 0.496
     - 0.598
   * - Sign-off's 500 worst also in the flow's list
     - 466
     - 435
   * - Global route estimate, setup WNS
     - +0.447
     - +0.369
   * - Global route estimate, hold WNS
     - +0.101
     - +0.100
   * - Route stage, extracted setup WNS
     - +0.032
     - +0.008
   * - Route stage, extracted hold WNS
     - +0.104
     - +0.101
   * - Route stage's checked estimate, setup WNS
     - +0.418
     - +0.076
   * - Sign-off setup WNS (func, ss_100C_1v60)
     - +0.180
     - +0.177
   * - Sign-off hold WNS (func, ff_n40C_1v95)
     - +0.102
     - +0.102

The compared endpoint, split into the launch clock at the start register, the data path, the capture clock at the end register, the clock reconvergence credit and the setup time:

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - Estimate before
     - Sign-off before
     - Estimate after
     - Sign-off after
   * - Launch clock
     - 4.017
     - 4.711
     - 4.189
     - 4.380
   * - Data path
     - 10.647
     - 11.024
     - 11.840
     - 11.722
   * - Capture clock
     - 3.659
     - 4.186
     - 4.679
     - 4.824
   * - Reconvergence credit
     - 0.290
     - 0.340
     - 0.225
     - 0.235
   * - Setup time
     - 0.676
     - 0.682
     - 0.663
     - 0.663
   * - Slack
     - 1.008
     - 0.508
     - 0.610
     - 0.695

The repairs changed the path between the two runs, so the columns before and after describe different layouts. The estimate was read in a separate session on the saved route database, which gave 1.008 ns where the flow's own list gave 1.005 ns before and the same 0.610 ns after.

Note that the fix also moves the earlier stages, because placement and the clock tree use the same per-layer values. The placement WNS went from +0.065 to -0.080 ns and the clock tree's from +0.699 to +0.616 ns, both within their margins. A Steiner-tree estimate with the lone-wire values read +0.374 ns on the 3b67e6d layout, so placement and clock-tree estimates are still optimistic. That was not changed here. The overlap with sign-off's 500 worst endpoints fell from 466 to 435. The short nets' loads, which the estimate now puts above their extracted values, are the likely reason, but this was not checked. The hold estimate at ff_n40C_1v95 was not compared with sign-off. The route stage's own extraction still reads below sign-off (setup WNS +0.008 against +0.177), which is outside this item.

Capacitance model kept
~~~~~~~~~~~~~~~~~~~~~~

Once the other changes of this closure had landed, the lone-wire values put
three endpoints over the limit on commit 31e68bb (THREADS=8). All three were
``u_solver.g_multiplier[5].u_multiplier.result[35]`` to ``[37]``, estimated
0.65 to 0.69 ns pessimistic. Timed in one session on the same route
database, the endpoint ``result[36]`` read 0.670 ns by the estimate and
1.364 ns with sign-off's SPEF. The clock paths nearly cancelled, and the data
path took 11.005 ns against 10.339 ns, spread as about 19 ps over each of its
35 short nets, whose estimated loads were 20 to 40% above the extracted ones
(0.004 against 0.003 pF, 0.013 against 0.010 pF).

The kit setup then went back to the capacitance of a wire with one neighbour
at a track's spacing. On the closing run of commit 953bd9a (run closing-1,
SIGNOFF PASS) that estimate was 0.264 ns optimistic on average and 17
endpoints were over the limit, up to 0.784 ns at ``u_solver.sinr_exp[7]``.
There the data path took 10.524 ns by the estimate and 11.150 ns with
sign-off's SPEF, and most of the difference sat on nets with fanout: the
launching register's output (0.059 against 0.090 pF), a repair inverter
(0.046 against 0.072 pF) and two more (0.028 against 0.034, 0.015 against
0.029 pF).

The global routes' excess length is what the lone wire overprices on short
nets, and the one-neighbour wire underprices long nets with fanout, so no
single value per micron fits both. The kit setup now takes the mean of the
two, with the whole-wire resistance and the route stage's corner fix. This is
a calibration on this block, chosen from the runs below, and not a model of
the wires.

.. list-table:: Capacitance models at THREADS=8, sign-off's timing on each layout
   :header-rows: 1

   * - Capacitance model
     - Layout
     - Mean of estimate minus sign-off
     - Largest difference
     - Over 0.64 ns
     - Sign-off setup, hold
   * - Lone wire
     - 31e68bb
     - -0.065 ns
     - 0.694 ns
     - 3
     - +0.279, +0.029 ns
   * - Mean of the two
     - 09e5c03 with the mean (scratch)
     - +0.105 ns
     - 0.632 ns
     - 0
     - +0.158, +0.050 ns
   * - One neighbour at a track
     - 09e5c03 with that model (scratch)
     - +0.144 ns
     - 0.623 ns
     - 0
     - +0.225, +0.021 ns
   * - One neighbour at a track
     - 953bd9a, run closing-1
     - +0.264 ns
     - 0.784 ns
     - 17
     - +0.164, +0.023 ns
   * - Lone wire
     - 9872f5f with that model (scratch)
     - -0.029 ns
     - 1.124 ns
     - 9
     - +0.110, +0.041 ns
   * - Mean of the two
     - 9872f5f with the mean (scratch), the model of 684bbfe
     - +0.091 ns
     - 0.587 ns
     - 0
     - +0.156, +0.037 ns
   * - Mean of the two
     - 1261985, run closing
     - +0.091 ns
     - 0.587 ns
     - 0
     - +0.156, +0.037 ns

The layouts differ only by small repairs, yet the same model's mean moved by
0.12 ns between them, so the margin to the limit is not large. Centring the
estimate with a narrower spread would need an estimate that does not
overstate short nets' lengths, which this closure did not build. The
generated part of this record, above, comes from the closing sign-off run.
