Runs
====

Each row is one run of the flow on a committed state. Setup and hold slack
are the flow's own figures at ss_100C_1v60 with 5% derates and 0.4 ns setup
uncertainty (hold at ff_n40C_1v95 where the stage has a tree). Placement
figures use ideal clocks. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-16
     - 6f8c523 (LANES 16)
     - detailed placement
     - +0.278
     - 0
     - -
     - -
     - -
     - 583,887
     - trial_placement.rst
   * - trial-14
     - LANES 14
     - detailed placement
     - +0.458
     - 0
     - -
     - -
     - -
     - 560,073
     - trial_placement.rst
