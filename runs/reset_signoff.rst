Sign-off after the reset-domain fix
===================================

The RTL changed after the freeze at b66161e: each domain is now cleared by
its own reset only, the other domains learn of a reset from a reset notice,
and a job is aborted on the timing that a front-end reset clears rather than
on the reset itself. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on
a fresh clone of commit 6a905a0 with an empty build folder, from synthesis
to GDS, in 51 minutes. Sign-off gave SIGNOFF PASS. The clone had no locked
limits beside it, so the lock check had nothing to compare, and the record
check wrote runs/signoff.csv anew.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 427 s
   PASS  crossings    9 of 9 items passed, 158 s
   PASS  slack        45 of 45 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  lvs          11 of 11 items passed, 1671 s
   PASS  drc          3 of 3 items passed, 2679 s
   SIGNOFF PASS eliasite_srch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Of the project's own checks, scan, reset, correlation, margins and the new
reset-domain check passed. The clocks check failed, so ``make signoff``
exited with 1:

.. code-block:: text

   clocks: core_clk skew within one tree        0.542ns       0.640 ns  pass (tree from core_clk)
   clocks: core_clk insertion delay             5.036ns       5.000 ns  FAIL (u_solver.stage[18]$_DFF_PP0_/CLK)
   reset_domains: PASS

The core clock's insertion delay at ss_100C_1v60 now ranges from 4.49 to
5.04 ns over the 8,870 registers (median 4.78 ns), against 4.2 ns (4.8 ns at
the deepest register) before. 176 registers lie above 4.9 ns, in the solver
at the far side of the die from the clock port. The bound of 5.0 ns keeps
the derates' cost on unshared clock paths below 0.17 ns. The tree had 13
levels. Two other trees were built on the same placement and routed, with
insertion measured on the flow's own extraction (4.97 ns for this tree):

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Levels
     - Deepest register
     - Setup WNS, global route
     - Setup WNS, routed
   * - clkbuf_2, 4, 8 and 16 (this run)
     - 13
     - 4.97 ns
     - +0.458 ns
     - +0.050 ns
   * - clkbuf_8 and 16
     - 14
     - 4.56 ns
     - +0.012 ns
     - -0.166 ns
   * - clkbuf_4, 8 and 16
     - 12
     - 4.75 ns
     - +0.447 ns
     - +0.032 ns

The large buffers alone cost setup slack in the lane band, so the tree now
leaves out only clkbuf_2 (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (clean2)
     - This run
   * - Setup slack, func, ss_100C_1v60
     - +0.244 ns
     - +0.148 ns
   * - Hold slack, ff_n40C_1v95
     - +0.104 ns
     - +0.108 ns
   * - Synthesized cells, placed cells
     - 41,378, 49,426
     - 41,664, 49,313
   * - Cell area, utilization
     - 605,646 um2, 49.6%
     - 606,050 um2, 49.7%
   * - Clock latency (mean), skew, clock-pin slew
     - 4.22 ns, 0.71 ns, 122 ps
     - 4.54 ns, 0.51 ns, 124 ps
   * - IR drop, power on the workload
     - 0.66%, 94.8 mW
     - 0.65%, 93.9 mW
   * - Mutants caught (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Coverage (lines, branches)
     - 98.8%, 97.5%
     - 98.9%, 97.6%
   * - Slot cycles, search cycles
     - 39,551, 37,991
     - 39,554, 37,991

The slot grew by three cycles, because each APB access now takes about three
``apb_pclk`` cycles longer. The layout was rebuilt from the same commit at
eight threads afterwards and gave the same DEF and GDS (sha256 e88b76b7 and
0c8e141a).

Clock tree without clkbuf_2
---------------------------

The flow then built its trees from clkbuf_4, 8 and 16, and the floorplan
check learnt that the last stage of a reset notice's synchronizer may end a
chain, since it also launches the notice's echo. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran on a fresh clone of commit 0e06eed,
placed beside the locked limits, in 54 minutes. It gave SIGNOFF PASS with
29 checks, the lock among them, and wrote runs/signoff.csv anew. Every one
of the project's own checks passed, and ``make signoff`` exited with 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1713 s
   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 2849 s
   SIGNOFF PASS eliasite_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   clocks: core_clk skew within one tree        0.398ns       0.640 ns  pass (tree from core_clk)
   clocks: core_clk insertion delay             4.809ns       5.000 ns  pass (u_delay_line.g_lane[7].u_lane.sums[2][9]$_DFF_PP0_/CLK)
   clocks: PASS
   reset_domains: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run resets
     - Run clocks
   * - Setup slack, func, ss_100C_1v60
     - +0.148 ns
     - +0.180 ns
   * - Hold slack, ff_n40C_1v95
     - +0.108 ns
     - +0.102 ns
   * - Placed cells, cell area, utilization
     - 49,313, 606,050 um2, 49.7%
     - 50,710, 611,490 um2, 49.8%
   * - Clock latency (mean), skew, clock-pin slew
     - 4.54 ns, 0.51 ns, 124 ps
     - 4.40 ns, 0.45 ns, 119 ps
   * - Insertion delay at the deepest register (project check)
     - 5.036 ns
     - 4.809 ns
   * - IR drop, power on the workload
     - 0.65%, 93.9 mW
     - 0.65%, 94.5 mW
   * - Routed estimate against sign-off, largest difference
     - 0.542 ns
     - 0.496 ns

The tree has 1,400 more cells than before, most of them clkbuf_4 where the
old tree used clkbuf_2. Mutants (26 of 30, 19 of 20) and coverage (98.9%
of lines, 97.6% of branches) are unchanged, with the same five survivors.
doc/images/routed.png shows this layout.
