Release 1.0 sign-off
====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run from a clean
checkout of commit 39e1ce6, the release commit, beside the locked limits
(run release). Sign-off applied its release bars, under which nothing may be
open, and gave **SIGNOFF PASS** with 31 checks passed and frozen, levels and faults not applicable. The record
check compared the run's figures with runs/signoff.csv of run closing and
passed on all 20 figures. The project's own checks then ran on the same build: scan shift, the four-state reset simulation, correlation (largest difference 0.587 ns, mean +0.091 ns), stage margins, clocks, reset domains, reset spread, the views' check and dead registers, all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release (39e1ce6)
   * - Setup slack, func, ss_100C_1v60
     - +0.156 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.037 ns
   * - Placed cells, cell area
     - 49,650, 601,763 um2
   * - Static IR drop, power
     - 0.66%, 94.9 mW
   * - Core clock mean latency
     - 4.41 ns
   * - Routed estimate against sign-off, largest and mean
     - 0.587 ns, +0.091 ns

The flow between run closing (1261985) and this commit changed only the
make file's PDK defaults, so the layout is the same. The worst setup path
starts at ``u_delay_line.group_code_i[1]`` and ends at
``u_delay_line.g_lane[4].u_lane.sums[1][15]`` (+0.156 ns), and the worst hold
path runs from ``u_energy.hypothesis[0]`` to ``u_energy.hypothesis_0[0]``
(+0.037 ns), as in run closing (runs/closure_signoff.rst).
