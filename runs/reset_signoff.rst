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
the derates' cost on unshared clock paths below 0.17 ns, and sign-off's
setup slack already includes that cost. A tree built only from clkbuf_8 and
clkbuf_16 was tried on the same placement: it cut the insertion delay to
4.56 ns at the deepest register, but global-route setup WNS fell from +0.458
to +0.012 ns and routed WNS to -0.166 ns, so it was not taken. The miss
stays open.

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
0c8e141a), and doc/images/routed.png is taken from it.
