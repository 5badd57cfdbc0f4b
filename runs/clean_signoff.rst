Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit f8ede1a (RTL freeze) with an
empty build folder: synthesis, the flow to GDS and the full sign-off, then
the project's own checks. It took 61 minutes (sign-off at ``-j 8``, the flow
at four threads) and ended in SIGNOFF FAIL with 28 checks passed and two
failed.

.. code-block:: text

   FAIL  mutants  1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record   0 of 1 items passed
   SIGNOFF FAIL eliasite_srch (not signed off): 28 passed; failed: mutants, record

Every layout, timing and deck check passed: slack, hold, clocks,
electrical, antenna, routing, grid, IR drop, power, DRC and LVS, with
equivalence and the RTL check. All five of the project's own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - clean
   * - Setup slack, func, ss_100C_1v60
     - -0.325 ns
     - +0.244 ns
   * - Hold slack, ff_n40C_1v95
     - +0.058 ns
     - +0.104 ns
   * - Antenna nets
     - 14
     - 0
   * - Worst clock-pin slew at tt
     - 156 ps
     - 122 ps
   * - Clock latency, skew (core_clk, ss)
     - 3.46 ns, 0.55 ns
     - 4.22 ns, 0.71 ns
   * - Placed cells, utilization
     - 48,054, 49.2%
     - 49,426, 49.6%
   * - IR drop
     - 0.64%
     - 0.65%
   * - Power on the workload
     - 91.5 mW
     - 94.1 mW

* The mutant check failed by one: the bench of this commit caught 25 of 30
  mutants over all modules against a bar of 26. The bench was strengthened
  next (commit e5ae93e), and an ``--only bench,mutants,coverage`` run then
  caught 26 of 30 and 19 of 20 in control logic.
* record failed because runs/signoff.csv did not exist; the next full run is
  made with ``--record``.
* The deeper clock tree (4.22 ns against 3.46 ns) follows from the tree's
  clock-slew bound of 0.19 ns, which brought clock-pin slew at tt under the
  150 ps limit.

The project's own checks, on this run's layout:

.. code-block:: text

   scan: PASS
   reset: PASS
   correlation: PASS, every one of the 500 endpoints within 0.640 ns
   margins: PASS, every stage's drop within its margin
   clocks: core_clk insertion delay  4.827ns  5.000 ns  pass
   clocks: PASS
