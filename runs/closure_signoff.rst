Closing sign-off
================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run from a clean
checkout of commit 1261985, beside the locked limits with their outline
goals (run closing). Sign-off gave **SIGNOFF PASS** with 30 checks passed
and frozen, levels, faults and record not applicable (the record was written
anew). Every one of the project's own checks passed on the same run: scan
shift, the four-state reset simulation, correlation, stage margins, clocks,
reset domains, reset spread, the views' check and dead registers. The run
took 48 minutes.

Three earlier attempts on the way did not close:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Cause and fix
   * - de10617
     - structure failed, stopped
     - Two drivers on ``scan_out[0]`` and ``scan_out[2]``. The scan
       restitch lost an inverter pair's parity and moved the port, leaving
       the port's buffer driving a net of the port's name. Fixed in 5007351.
   * - ab46674
     - power and ir could not run, stopped
     - The workload failed on the final netlist (record 6 of trigger 1
       differed from the model). The restitch had moved the input of an
       inverter that also fed the sample buffer's logic. The new last flop
       now drives the port buffer's own input (7dd2503).
   * - 953bd9a
     - SIGNOFF PASS, correlation failed (run closing-1)
     - 17 of 500 endpoints over the 0.64 ns limit, up to 0.784 ns, with the
       one-neighbour wire capacitance. The kit setup now takes the mean of
       two models (684bbfe, runs/route_correlation.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run closing-1 (953bd9a)
     - Run closing (1261985)
   * - Setup slack, func, ss_100C_1v60
     - +0.164 ns
     - +0.156 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.023 ns
     - +0.037 ns
   * - Placed cells, cell area
     - 49,171, 600,251 um2
     - 49,650, 601,763 um2
   * - Utilization (sign-off's, with taps)
     - 49.5%
     - 49.6%
   * - Static IR drop, power
     - 0.66%, 94.8 mW
     - 0.66%, 94.9 mW
   * - Core clock mean latency (sign-off), deepest insertion (project check)
     - 4.31 ns, 4.86 ns
     - 4.41 ns, 4.91 ns
   * - Core clock skew within one tree (project check)
     - 0.637 ns
     - 0.523 ns
   * - Routed estimate against sign-off, largest and mean
     - 0.784 ns, +0.264 ns (failed)
     - 0.587 ns, +0.091 ns
   * - Setup drop from placement, tree, global route
     - -0.062, +0.252, +0.277 ns
     - +0.356, +0.374, +0.314 ns
   * - Mutants caught, coverage
     - 27 of 30, 20 of 20; 98.9%, 97.6%
     - 27 of 30, 20 of 20; 98.9%, 97.6%
   * - Die, aspect
     - 5,153,967 um2, 1.585
     - 5,153,967 um2, 1.585

Worst paths
-----------

The five worst setup paths in the func mode at ss_100C_1v60, from
sign-off's timing of run closing:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_delay_line.group_code_i[1]``
     - ``u_delay_line.g_lane[4].u_lane.sums[1][15]``
     - +0.156 ns
   * - ``u_delay_line.group_code_i[1]``
     - ``u_delay_line.g_lane[4].u_lane.sums[2][17]``
     - +0.189 ns
   * - ``u_delay_line.group_code_i[1]``
     - ``u_delay_line.g_lane[4].u_lane.hold_sums[33]``
     - +0.212 ns
   * - ``u_delay_line.group_code_i[0]``
     - ``u_delay_line.g_lane[3].u_lane.hold_sums[53]``
     - +0.215 ns
   * - ``u_delay_line.group_code_i[1]``
     - ``u_delay_line.g_lane[4].u_lane.sums[1][17]``
     - +0.216 ns

All five start at the code register of a lane group, whose bits fan out to
the despreading sign of every lane in the group across the lane band, and
end after the lane's accumulate adder, so the buffered fanout and the carry
chain set them.

The five worst hold paths at ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_energy.hypothesis[0]``
     - ``u_energy.hypothesis_0[0]``
     - +0.037 ns
   * - ``u_energy.hypothesis[2]``
     - ``u_energy.hypothesis_0[2]``
     - +0.047 ns
   * - ``u_energy.hypothesis[6]``
     - ``u_energy.hypothesis_0[6]``
     - +0.048 ns
   * - ``u_energy.hypothesis[7]``
     - ``u_energy.hypothesis_0[7]``
     - +0.052 ns
   * - ``u_energy.hypothesis[1]``
     - ``u_energy.hypothesis_0[1]``
     - +0.054 ns

These are register-to-register copies of the energy unit's hypothesis index
with no logic between them. Hold repair pads only endpoints that miss the
flow's margin, so they end just above it.

What was not checked
--------------------

The run wrote runs/signoff.csv anew, so its record check had nothing to
compare. The figures that involve the SRAMs are estimates, because their
views are typical only. The layout picture doc/images/routed.png was drawn
from this run's layout.
