Trial placement and the lane count
==================================

The lane count was set from a trial placement of the full RTL, as the plan
asks: the count of placed cells, not synthesis alone, decides it. Both runs
used the committed flow (synthesis, floorplan at 46%, power grid, placement
with scan replacement and stitching) at four threads, timed at
ss_100C_1v60 with ideal clocks, 5% derates and 0.4 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 lanes
     - 14 lanes
   * - Synthesized cells (registers)
     - 43,279 (9,625)
     - 41,304 (9,209)
   * - Placed cells, taps and macros aside
     - 48,913
     - 46,818
   * - Taps
     - 42,173
     - 41,531
   * - Core (um)
     - 2,829.9 x 1,768.0
     - 2,816.6 x 1,759.8
   * - Starting utilization (floorplan)
     - 46.0%
     - 46.0%
   * - Utilization after placement, taps and macros included
     - 49.1%
     - 49.2%
   * - Placed setup WNS
     - +0.278 ns
     - +0.458 ns

Every lane costs about 1,050 placed cells, so even the smallest count that
keeps one search per slot, 14 lanes, lies 9,800 cells above the planned
37,000. LANES is therefore 14, and the planned size is corrected to about
47,000 placed cells with the function kept. The specification's ceiling of
74,000 cells still holds. Most of the excess over the plan's unit estimates
lies in the solver (about 13,300 cells against 8,500, with its six
multipliers) and the selection (about 6,400 against 3,000, with its
64-entry sorting register and the active list).

At 14 lanes a search takes 37,900 cycles plus set-up, against a slot of
52,083, which leaves about 3,100 cycles after the writer's refill.

The worst placed paths at 14 lanes run from the energy profile's read
register into the selection's comparison and through the solver's
multipliers:

.. code-block:: text

   0.458  u_energy.read_data[16] -> u_select.arrival_energy[16]
   0.677  u_energy.read_data[16] -> u_select.arrival_energy[15]
   0.691  u_solver.stage[15] -> u_solver.g_multiplier[5].u_multiplier.partial_low[21]

Not checked in these runs: clock trees, routing and extraction, the fast
corner and the shift mode.
