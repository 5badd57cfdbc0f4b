Latency to the first finger record
==================================

Run latency-1 measured, on release 1.3's RTL (commit 5e2d08d), the core
cycles from the end of a search to its first finger record, for the
plan's Throughput table. A copy of the RTL outside the repository had a probe
at the top level that counted ``core_clk`` edges from the cycle in which
``u_ctrl.search_done`` is high (T0, the search's last cycle) to the first
cycle with ``fgr_valid`` high, with the candidate count N (``active_count``).
The bench's twelve runs ran in the simulator and again in Verilator, with the
same lines. The bench's cases give N = 0 or 64 only, so four cases with one
to twelve paths and a high ``energy_shift`` were generated from the
reference model for the run and passed through the workload test. Neither
the probe nor those cases are kept.

.. list-table::
   :header-rows: 1

   * - N
     - First record (cycles after T0)
     - Cases
   * - 1
     - 29
     - generated
   * - 2
     - 53
     - generated
   * - 9
     - 221
     - generated
   * - 20
     - 485
     - generated
   * - 24
     - 581
     - generated
   * - 34
     - 821
     - generated
   * - 40
     - 965
     - generated
   * - 64
     - 1,541
     - every bench run and the generated cases

Every figure is 24 N + 5. The RTL gives the same split: the solver's first
path-store read two cycles after T0, one path every 24 cycles on its stage
register, which has no stall, and three cycles from the last result to
``fgr_valid`` (``solver_done``, then the ranker's load). In five searches
``fgr_ready`` was held low from T0 to the first record, which still came at
24 N + 5. The selection ended at T0 + 1,101 in every search and delays only
the end of the job.

Values of N other than those above were not measured. The searches of the
SINR floor test that followed the generated cases were left out, since that
test replays the workload case's samples, which those runs did not stream,
and ended on its watchdog. A core reset during the job was not looked at.
