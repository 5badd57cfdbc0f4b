Sign-off pass
=============

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree at commit
e5ae93e, whose RTL, constraints and flow are those of the RTL freeze, with
the bench strengthened for mutants. The layout stages were up to date, so
the run judged the same layout that the clean-checkout run of commit f8ede1a
had rebuilt (runs/clean_signoff.rst). It took 46 minutes and ended in
SIGNOFF PASS, and the project's own checks passed after it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1251 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 2605 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eliasite_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   scan: PASS
   reset: PASS
   correlation: PASS, every one of the 500 endpoints within 0.640 ns
   margins: PASS, every stage's drop within its margin
   clocks: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.244 ns
   * - Setup slack, shift, ss_100C_1v60
     - +6.120 ns
   * - Hold slack, ff_n40C_1v95 (both modes)
     - +0.104 ns
   * - Clock latency, skew, clock-pin slew
     - 4.22 ns, 0.71 ns, 122 ps
   * - Port skew
     - 0.21 ns
   * - Placed cells, cell area, utilization
     - 49,426, 605,646 um2, 49.6%
   * - Wire, vias
     - 3.17 m, 490,232
   * - IR drop
     - 0.66% (11.9 mV)
   * - Power on the workload
     - 94.8 mW (69.8 mW of it the SRAMs)
   * - Router violations, DRC, LVS
     - 0, 0, clean

The record check was not applicable in this run, because the run wrote
runs/signoff.csv. Later runs compare their figures with it.

Estimates and gaps, as the run's notes give them: every figure that involves
the SRAMs rests on their typical-only Liberty (10% derate), and their power
is the specification's 6 mW each plus Liberty; the SRAMs are black boxes to
DRC and LVS; density was not checked by the deck; 516 of 28,256 compare
points of the RTL check rest on 20,000 random cycles rather than a proof;
four mutants survive (a finish-flag constant in ``srch_ctrl``, a FIFO
read-pointer synchronizer bit, the segment start's load condition, and lost
resets on registers that are rewritten before use), within the bars.

Clean checkout
--------------

``make signoff`` then ran on a fresh clone of commit b0efde3 with an empty
build folder, from synthesis to GDS. It gave SIGNOFF PASS with 30 checks,
the record check among them, which compared its figures with
runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2939 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eliasite_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed after it (scan, reset, correlation within
0.64 ns on all 500 endpoints, margins, clocks), and ``make signoff`` exited
with 0.
