Routed slack estimate against sign-off
======================================

The route stage's slack estimate at ss_100C_1v60 (build/flow/reports/final_rc_estimate_max_ss_100C_1v60.tsv) was compared with sign-off's extracted setup slack in the func mode (build/signoff/eliasite_srch/timing/func/ss_100C_1v60/sta.tsv), on the flow's 500 worst endpoints. The estimate uses the per-layer RC that the kit setup takes from the extraction rules. The check ran on commit 8c55a75.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 500
   * - Limit per endpoint
     - 0.640 ns
   * - Largest difference
     - 0.622 ns
   * - Mean difference
     - 0.176 ns
   * - Mean of estimate minus sign-off
     - -0.017 ns
   * - Endpoints over the limit
     - 0
   * - Sign-off's 500 worst also in the flow's list
     - 402

The ten largest differences:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_regs.list_data[7]$_DFFE_PP0P_/D``
     - 0.771
     - 0.148
     - +0.622
   * - ``u_solver.g_multiplier[5].u_multiplier.result[35]$_DFF_PP0_/D``
     - 0.270
     - 0.889
     - -0.619
   * - ``u_solver.g_multiplier[5].u_multiplier.result[34]$_DFF_PP0_/D``
     - 0.542
     - 1.158
     - -0.617
   * - ``u_solver.g_multiplier[5].u_multiplier.result[33]$_DFF_PP0_/D``
     - 0.618
     - 1.233
     - -0.615
   * - ``u_solver.g_multiplier[5].u_multiplier.result[32]$_DFF_PP0_/D``
     - 0.593
     - 1.197
     - -0.605
   * - ``u_solver.g_multiplier[2].u_multiplier.result[35]$_DFF_PP0_/D``
     - 0.205
     - 0.801
     - -0.596
   * - ``u_solver.g_multiplier[5].u_multiplier.result[31]$_DFF_PP0_/D``
     - 0.575
     - 1.160
     - -0.585
   * - ``u_solver.g_multiplier[2].u_multiplier.result[32]$_DFF_PP0_/D``
     - 0.453
     - 1.016
     - -0.563
   * - ``u_solver.g_multiplier[2].u_multiplier.result[37]$_DFF_PP0_/D``
     - 0.164
     - 0.711
     - -0.547
   * - ``u_solver.g_multiplier[2].u_multiplier.result[34]$_DFF_PP0_/D``
     - 0.386
     - 0.932
     - -0.546

Result: PASS.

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

Release 1.2 miss: cause and fixes tried
---------------------------------------

The five misses of the table at the top were traced on the release-1.2
layout, with sign-off's extraction and timing of that layout as the
reference (run corr12, ``build/signoff/corr12``, setup WNS +0.176 ns). The
router read the layout's final database and constraints in one session and
made the estimate as the ECO stage makes it. It gave the same 500 slacks as
the flow's own list, and ``result[33]`` read 0.464 ns. With sign-off's SPEF
read into the same session, the endpoint read 1.176 ns against sign-off's
1.177 ns, and every one of the 500 endpoints came within 4 ps of sign-off.
Cell delays, derates and setup times therefore agree, and the whole
difference lies in the wires.

The estimate's worst path to
``u_solver.g_multiplier[5].u_multiplier.result[33]$_DFF_PP0_/D`` starts at
``result[2]``, and sign-off's at ``result[0]``. Both paths were timed with
each set of parasitics, split as in the section above:

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - From result[0], estimate
     - From result[0], sign-off
     - From result[2], estimate
     - From result[2], sign-off
   * - Launch clock
     - 3.133
     - 3.447
     - 3.134
     - 3.448
   * - Data path
     - 11.144
     - 10.575
     - 11.282
     - 10.507
   * - Capture clock
     - 2.837
     - 3.121
     - 2.837
     - 3.121
   * - Reconvergence credit
     - 0.298
     - 0.328
     - 0.298
     - 0.328
   * - Setup time
     - 0.655
     - 0.652
     - 0.655
     - 0.652
   * - Slack
     - 0.603
     - 1.176
     - 0.464
     - 1.242

Both clocks arrive about 0.3 ns early in the estimate, because the long
clock nets read 16 to 36% light. Launch and capture share the tree down to
``clock_gate_leaf_439``, behind the multiplier's ``u_gate_result`` gate, so
the two errors and the credit cancel to within 1 ps. The difference lies in
the data path, 0.57 ns on the path from ``result[0]``. Its 20 nets under
10 um of drawn wire take +0.575 ns between them, and its 10 longer nets
-0.002 ns, the launching register's net and the inverter after it reading
0.14 ns fast. The nets that move the slack most:

.. list-table::
   :header-rows: 1

   * - Net
     - Drawn (um)
     - Wire, estimate (fF)
     - Wire, sign-off (fF)
     - Stage delay, estimate and sign-off (ns)
   * - ``clock_south_node_653_net``
     - 772
     - 112.5
     - 174.8
     - 0.503, 0.574
   * - ``clock_south_leaf_649_net``
     - 1,021
     - 148.9
     - 229.8
     - 0.310, 0.395
   * - ``u_solver.g_multiplier[5].u_multiplier.result[0]``
     - 285
     - 39.9
     - 60.2
     - 1.038, 1.111
   * - ``_22154_``
     - 111
     - 16.5
     - 22.3
     - 0.304, 0.367
   * - ``_23772_``
     - 5.3
     - 3.5
     - 1.0
     - 0.408, 0.347
   * - ``_23946_``
     - 9.8
     - 3.3
     - 1.7
     - 0.430, 0.375
   * - ``_23731_``
     - 1.6
     - 2.2
     - 0.3
     - 0.233, 0.182
   * - ``_23954_``
     - 3.6
     - 2.6
     - 0.6
     - 0.978, 0.936
   * - ``_23738_``
     - 9.6
     - 3.2
     - 1.7
     - 0.403, 0.363

The clock nets appear twice on the path, once in the launch clock and once
in the capture clock, and cancel there.

Cause
~~~~~

The estimate prices each net by its global route, and joins every pin to the
centre of its gcell (6.9 um square) with a wire of the lowest layer. The
driver and load of ``_23731_`` lie 1 um apart across a gcell edge, and the
estimate gives the net 17 um of met1 (2.2 fF), where the detailed route has
1.6 um (0.3 fF). Over the layout's 51,755 signal nets, the estimate's wire
capacitance less sign-off's comes to +0.83 fF per net and -46 aF per drawn
micron. The first term is these pin wires. The second is the kit's
capacitance, 0.128 to 0.149 fF/um on met1 to met4, against about 0.20 fF/um
that sign-off extracts per drawn micron. By drawn length, the estimate reads:

.. list-table::
   :header-rows: 1

   * - Drawn length (um)
     - Signal nets
     - Estimate over sign-off, wire capacitance
   * - under 5
     - 8,093
     - 2.41
   * - 5 to 10
     - 7,890
     - 1.46
   * - 10 to 20
     - 9,942
     - 1.12
   * - 20 to 50
     - 10,622
     - 0.90
   * - 50 to 100
     - 6,259
     - 0.80
   * - 100 to 500
     - 8,098
     - 0.74
   * - 500 and over
     - 851
     - 0.76

The mean of the lone and one-neighbour capacitance, chosen in the section
above, sets one term against the other, so that a path of average nets
comes out right. A path of many short nets reads slow and a path of long
nets reads fast. The multipliers' result paths are carry chains of 31 to 33
stages, 21 to 23 of whose nets are under 10 um. On the five misses those
nets read 26 to 29 fF heavy between them, the longer ones 14 to 16 fF light,
and the data path 0.66 to 0.71 ns slow. The fast end of the 500 has the
opposite make-up, for example ``u_solver.sinr_exp[7]`` (+0.41 ns), whose
long nets read 75 fF light, and ``u_regs.list_data[2]`` (+0.43 ns), 111 fF.
Over the 252 endpoints whose worst path starts at the same register in both
timings, the data path's error follows the excess on nets under 10 um
(correlation 0.70) and the deficit on the longer nets (correlation 0.5), and
these two terms account for half of its 0.194 ns spread. The clock paths add
a smaller spread (0.089 ns) and no miss.

The clock tree's own settings play no part. The clock nets carry no
non-default rule, and the global and detailed routes use the same layers for
them. The trunk and node nets run 96% on met3 and met4 in both, and the
leaves below the gates about 90% on met1 and met2 in both. The estimate of
routed clock nets goes by the layers of their global routes, so the kit's
separate clock wire values (``set_wire_rc -clock``) do not reach it. No gate
clone lies on the five paths, and the global routes of the path's data nets
exceed their drawn wires by a similar share on both layouts (1,642 against
1,066 um here, 1,635 against 1,152 um on run base, by the router's wire
length report).

The same endpoint read 0.476 ns slow on run base, the 1.1 flow with the tree
builder's tree. There, 0.28 ns of that came from the clock paths, which ran
to different leaves, and 0.20 ns from the data path. On the path from
``result[0]``, whose launch and capture share a leaf on both layouts, the
data path read 0.33 ns slow on run base and 0.57 ns on the release-1.2
layout. Why the same logic reads 0.24 ns further off on the newer layout was
not traced.

Fixes tried
~~~~~~~~~~~

Each change below was made in a scratch session on the release-1.2 layout
and timed against run corr12. The router's forecast was also run on run base
against its own sign-off.

* Price the global routes from sign-off's extraction rules, with the
  router's forecast of extraction in place of the kit's values. This joins
  pins to the route without the gcell-centre wires. Short nets then read
  1.37 times sign-off's capacitance, long nets 0.98 to 1.07 times, and both
  clock arrivals come within 0.05 ns on average. The forecast follows the
  router's own extraction (0.04 ns apart on average), and that extraction
  counts 0.26 fF more per pin than sign-off's, so the estimate reads 0.27 ns
  slow on average. On run base it put nine endpoints over the limit, up to
  1.15 ns at ``u_regs.list_data[6]``.
* The same forecast from the router's older extraction engines, whose
  extraction reads 0.09 ns below sign-off on these endpoints rather than
  0.21 ns.
* The router's gcell-centre estimate for clock trunks, which changed no data
  net.
* The one-neighbour and the lone-wire capacitance in place of their mean.
  These are other calibrations, timed only to show how far the choice moves
  the tails.
* A Steiner-tree estimate from the placement with the kit's values.

.. list-table:: Per-layer estimate and the tries, against sign-off's timing (run corr12, and run base where named)
   :header-rows: 1

   * - Estimate
     - Largest difference (ns)
     - Mean difference (ns)
     - Mean of estimate minus sign-off (ns)
     - Over 0.64 ns
     - Sign-off's 500 worst in the list
   * - Kit's mean capacitance, as built
     - 0.713
     - 0.169
     - -0.007
     - 5
     - 395
   * - Forecast from the extraction rules
     - 0.762
     - 0.265
     - -0.265
     - 11
     - 467
   * - Forecast, older extraction engine
     - 0.694
     - 0.179
     - -0.178
     - 9
     - 466
   * - Gcell-centre clock trunks
     - 0.713
     - 0.169
     - -0.007
     - 5
     - 395
   * - One-neighbour capacitance
     - 0.670
     - 0.214
     - +0.145
     - 1
     - 399
   * - Lone-wire capacitance
     - 0.851
     - 0.213
     - -0.163
     - 5
     - 400
   * - Steiner trees from the placement
     - 1.018
     - 0.546
     - +0.546
     - 131
     - 401
   * - Kit's mean capacitance, run base
     - 0.588
     - 0.138
     - +0.014
     - 0
     - 441
   * - Forecast from the extraction rules, run base
     - 1.146
     - 0.219
     - -0.219
     - 9
     - 470

None of these meets the limit on the release-1.2 layout without choosing a
value by the endpoints it gives, so neither the estimate in the ECO stage
nor the kit's values were changed. The spread of the per-layer estimate,
0.21 ns on this layout and 0.18 ns on run base, puts the tails of 500
endpoints near the 0.64 ns limit whichever value is taken.

For the miss to go at its cause, the estimate must join pins to their
global routes without the gcell-centre wires and price each micron as
routed wire. The router's forecast does both, but it follows the router's
own extraction (0.40 ns apart at most), so it can centre on sign-off only
once that extraction agrees with sign-off's on the 0.26 fF per pin. The same
difference makes the route stage's own extraction read 0.21 ns of slack
below sign-off on these endpoints (0.41 ns at most), as the section above
found. Its cause was not traced.

Not checked here: the hold estimate at ff_n40C_1v95, and the 132 nets whose
pins the router reports as moved off their global routes, which were not
traced to the 500 paths.

Release 1.3
~~~~~~~~~~~

The estimate and the kit's values stay as they were, and the cause above
stays. On every routed layout of release 1.3 the same estimate came within
the limit on all 500 endpoints, with the largest differences again on the
solver's multiplier result registers and the estimate on the slow side:

.. list-table::
   :header-rows: 1

   * - Run
     - Largest difference (ns)
     - Mean difference (ns)
     - Mean of estimate minus sign-off (ns)
     - Over 0.64 ns
   * - sp1
     - 0.668
     - 0.181
     - +0.009
     - 2
   * - rc13
     - 0.614
     - 0.180
     - +0.014
     - 0
   * - sp9
     - 0.621
     - 0.170
     - -0.017
     - 0
   * - sp11
     - 0.622
     - 0.176
     - -0.017
     - 0

The spare groups' first build (sp1) missed on two endpoints and the later
builds met the limit by about 0.02 ns, so the target is met on these
layouts but not by a fix at its cause, and a later layout can miss it again.
The release run's figures are at the top of this record.

Release 1.3.1
-------------

The metal-only stage of release 1.3.1 writes the same estimate from its
changed layout (a new global route of the whole layout, as the ECO stage
makes it), and ``make change-checks`` compares it with the change's
sign-off. The estimate and its cause stay as they are, since a change of the
estimate would change the base.

.. list-table::
   :header-rows: 1

   * - Run
     - Largest difference (ns)
     - Mean difference (ns)
     - Mean of estimate minus sign-off (ns)
     - Over 0.64 ns
   * - release-1.3 (base)
     - 0.622
     - 0.176
     - -0.017
     - 0
   * - abort-r1 (first table)
     - 0.674
     - 0.172
     - -0.005
     - 1
   * - abort-r2 (final table)
     - 0.600
     - 0.173
     - -0.001
     - 0

The largest difference of the first table was again at
``u_regs.list_data[7]``, whose estimate read +0.773 ns while sign-off fell
from +0.148 to +0.099 ns: the change's branches on the address nets of that
path added load that sign-off's extraction saw and the estimate did not move
for (+0.002 ns). The final table takes no address net of that path, and the
endpoint is back at sign-off's +0.149 ns.
