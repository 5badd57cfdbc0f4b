First full sign-off
===================

The first ``signoff run signoff/eliasite_srch.toml`` (run full1) judged the
layout that ``make final`` built from commit 3d838fa in about three minutes,
with the bench as it stood before commit 291cb77. It took 48 minutes at
``-j 8`` and ended in SIGNOFF FAIL with 18 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (um)
     - 2,857.98 x 1,803.36 (5,153,967 um2)
   * - Core (um)
     - 2,817.5 x 1,759.84
   * - Placed cells, utilization
     - 48,054, 49.2%
   * - Setup slack, func, ss_100C_1v60
     - -0.325 ns (15 endpoints)
   * - Hold slack, ff_n40C_1v95
     - +0.058 ns
   * - Clock latency, skew (core_clk, ss)
     - 3.46 ns, 0.55 ns
   * - Router violations, DRC, LVS
     - 0, 0, clean
   * - IR drop
     - 0.64% (11.5 mV)
   * - Power on the workload
     - 91.5 mW (70 mW of it the SRAMs' stated 6 mW each and their Liberty)
   * - search_overhead, slot cycles
     - 1.0145, 39,551

What failed, and what followed:

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -0.32529 ns, u_select.active_count[0]
                 to u_regs.reg_rdata[1]; 15 of 18973 endpoints miss
   FAIL  antenna 14 nets break an antenna rule: _35156_ on met4 at
                 u_energy.low_product[1]/D (ratio 7507.17, at most 2773.88)
   FAIL  electrical slew/func/ss_100C_1v60: 44 pins over; worst
                 u_estimator.g_capture[1].u_gate_capture.u_cell/SCE 1.364 ns
   FAIL  clocks  slew/func/tt_025C_1v80: 156.06 ps (at most 150)
   FAIL  structure unread_input: apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings synchroniser/u_core_reset*: matches no crossing

* The setup miss runs through the candidate list's 64-way read multiplexer
  and the register read multiplexer in one cycle. Commit b66161e registers
  list reads in between.
* The flow's routed estimate had put the same path at +0.197 ns, so the
  estimate was 0.52 ns optimistic there, inside the correlation target of
  0.64 ns but close to it.
* Antenna, scan-enable slew and clock-pin slew are flow settings, taken up
  after this run.
* The unread inputs are listed with their reasons, and the redundant reset
  crossing entry is gone (commit b66161e).
* bench, gatesim, coverage and mutants failed on four run names that the
  bench no longer had; the six real runs passed the bench and gate-level
  simulation. rtl failed because the RTL had moved on past the layout
  (commits ebdc0fe and b66161e). record failed because runs/signoff.csv did
  not exist yet.

Not judged in this run: density (the deck's note), and the inside of the
SRAM macros, which are the kit's black boxes.
