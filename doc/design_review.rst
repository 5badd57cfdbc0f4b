Eliasite-SRCH design review
===========================

The plan was reviewed against the requirements before design work started.
Each finding below came with a failing case, and the plan was changed as the
fix column says. The last column names the test or run that covers the
finding, and its state in this repository.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 64-chip pilot sub-sums despread the path's own P-CCPCH (C256,1) at
       full gain, so at CPICH -10 dB and P-CCPCH -12 dB a path at SINR 10
       reports 1.37.
     - high
     - The window starts on a pilot symbol boundary and the estimator uses
       the four 256-chip symbol sums, over which the other channelization
       codes cancel.
     - Bench run ``interferer`` (case ``pccpch_interferer``, records
       compared bit for bit with the model); the model's test against
       floating-point weights and SINR (within 3e-3). Passing. Over 400
       signals the model's median SINR with P-CCPCH on against off is 0.37
       times lower from 64-chip sub-sums and unchanged from 256-chip sums
       (model/make_cases.py, ``--r1-trials 400``).
   * - R2
     - Without preloading, a batch takes 255 + L/2 cycles, so 24 lanes give a
       search-overhead ratio of 1.074 against the goal of 1.05.
     - high
     - A LANES-word shadow bank captures the next batch's first samples; only
       a segment's first batch fills.
     - ``FIGURE search_cycles`` and ``FIGURE lanes`` of the ``workload`` run
       against the goal: 37,991 cycles at 14 lanes, 1.0145. Passing.
   * - R3
     - At 12 lanes a search takes 44,032 cycles and each trigger starts
       later than the last, so slot_cycles passes 52,083 by the fourth slot.
     - high
     - LANES is 14 to 24 and even, checked at elaboration.
     - ``workload`` run of four back-to-back slots, ``FIGURE slot_cycles``
       39,551; the elaboration check in ``srch_delay_line``, seen to fail at
       15 lanes. Passing.
   * - R4
     - A core reset before the request toggle is synchronized leaves the
       request set, and the refused write is performed after the reset.
     - high
     - Either reset clears both sides of the handshake, each released by its
       own domain, and the bridge refuses accesses while its copy of the core
       reset is asserted.
     - Bench runs ``moving_paths`` (fourteen APB resets in mid-access) and
       ``core_reset``, each with an access in the first cycle after the
       reset; the bridge's unit test. Passing.
   * - R5
     - A front-end reset during a search shifts the buffer contents, so later
       segments correlate against the wrong samples.
     - high
     - The front-end reset counts as a writer pause and aborts the search,
       which then updates neither fingers nor candidates.
     - Bench run ``fe_reset`` (reset in mid-search and in mid-capture, then
       a trigger in the first cycle after it, checked against the model);
       the sample-buffer assertions. Passing.
   * - R6
     - Selection for search k+1 overwrites the delays that the solver and
       ranker of search k still read.
     - medium
     - Two candidate lists, swapped when a search starts.
     - Bench run ``moving_paths``. Passing.
   * - R7
     - With one path-store port the solver chain is exactly 24 cycles, and 25
       with four multipliers.
     - medium
     - Both ports of both path stores are read; six two-stage multipliers
       give 23 cycles.
     - The 24-cycle assertion in ``srch_solver`` on every path of every run
       (23 cycles measured), seen to fire at a bound of 20. Passing.
   * - R8
     - With "at least both neighbours" an all-zero profile makes every
       hypothesis a maximum; with "greater than both" a saturated plateau
       gives none.
     - medium
     - Greater than h - 1 and at least h + 1.
     - Bench runs ``core_reset`` (``zeros``, ``plateau``) and ``fe_reset``
       (``adjacent_peaks``); the selection unit test. Passing.
   * - R9
     - With 50 um channels the top macro row was 2,779 um in a 2,800 um
       core, and PS0's read port faced the core edge.
     - medium
     - PS0 and PS1 move to the lower row, with 60 um channels.
     - The floorplan check in CI (macro rows, channels, orientations, pin
       edge), seen to fail on a rotated macro; the layout pictures. Passing.
   * - R10
     - Sign-off's utilization counts taps, scan flops and repair buffers, so
       it reads above the floorplan's 46%.
     - low
     - 46% is the floorplan's figure from the synthesized netlist, and
       sign-off's is recorded beside it.
     - runs/trial_placement.rst (46.0% and 49.2%), and sign-off's 49.6%
       beside the floorplan's 45.99% in every full run.

Second review
-------------

A second review of the plan raised four more cases, R11 to R14. Each was
tested on the design as it stood. R12 was a fault in the design and is fixed
at its cause. The other three were already handled by the specification and
the RTL, and the review's cases are now directed tests.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The core counts air time in delivered samples, so samples lost in a
       front-end reset would shift every later path delay if triggers were
       still taken on the old frame timing.
     - high
     - Already handled: a front-end reset clears ``timing_valid``, and
       triggers are dropped until ``FRAME_POS`` is written again. After
       the reset the FIFO drops exactly 32 ``fe_clk`` edges, so software
       knows which sample a ``FRAME_POS`` written during the reset names.
       A release that meets an edge may take or drop the sample at the
       33rd, and the interface page says how a front end avoids that.
     - Bench runs ``fe_idle_reset`` (2 us reset while idle with valid
       timing, 1,200 more samples, trigger dropped, accepted after a
       ``FRAME_POS`` write), ``fe_reset`` and ``fe_release_edge`` (release
       at six phases around an edge). Passing.
   * - R12
     - One domain's reset cleared flops of another domain asynchronously:
       ``apb_presetn`` the core-side request synchronizer and acknowledge,
       ``core_rst_n`` the APB-side request and the FIFO's front-end side,
       ``fe_rst_n`` the FIFO's core side. Cleared on either side of a
       receiving edge, they could launch a repeated or partial register
       access or pop a corrupt sample. RTL simulation clears them together
       and timing does not check the assertion, so nothing showed it.
     - high
     - Fixed: every flop is cleared by its own domain's reset only. The
       other domains learn of a reset from a notice held until its echo
       returns, and toggles and pointers cross in four stages so that the
       notice always stops them first (plan, Clocks, resets and modes).
       Held data registers have no reset.
     - Project check ``check-reset-domains`` on the synthesized netlist: the
       netlist of b66161e fails with 369 flops (57 core, 307 front-end,
       5 APB), the fixed one passes. Bench run ``apb_reset_alone`` (APB
       resets at random phases after odd and even access counts, nothing in
       the core changes), the bridge's and FIFO's unit benches. Passing.
   * - R13
     - After an aborted search, a swap at every trigger would make a stale
       or never-filled candidate list active.
     - high
     - Already handled: a search start activates the list only when a
       selection has completed since the last start, so an aborted search
       leaves the last completed list active. The model now takes aborted
       searches.
     - Bench runs ``aborted_third`` (searches 1 and 2 complete, 3 aborted,
       4 uses the list of 2) and ``aborted_second`` (2 aborted, 3 uses the
       list of 1), records against the model. Passing.
   * - R14
     - Window reads after the search ends could take a port of EP, PS0 or
       PS1 from the selection or the solver.
     - medium
     - Already handled: window reads are refused while ``busy`` is 1,
       which lasts until the selection, solver and ranking have finished.
       The interface page now says so in those words.
     - Bench run ``windows_busy`` (reads from the end of the search until
       ``busy`` falls are all refused, records still match the model, and
       the same reads are served once idle). Passing.

Review of the SINR floor
------------------------

Release 1.1 adds the SINR floor for finger records (``SINR_MIN``, see the
interface page). Its change was reviewed against the released specification
and RTL before the bench work, and the review raised four cases, E1 to E4.
From release 1.2 the floor is part of the sources, and the tests below run
on them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ranker's kept count rises on ``result_valid`` alone, and its
       entries are not cleared between searches. With the floor gating only
       the entry enables, five results of 0x6000 to 0x6400 under a floor of
       0x7000, right after a search that sent twelve records, write no entry
       but count five, so five stale records of the earlier search are sent
       and the search never ends without a record.
     - high
     - The compare gates ``result_valid`` at the ranker's input, which feeds
       both the entry enables and the kept count.
     - Bench run ``workload``, case ``workload_floor``: trigger 5 with the
       floor one step above its best result, right after trigger 4 sent
       twelve records (no record, ``done``, ``SEARCHES`` counts), then
       trigger 6 with one record due. Seen to fail on a copy of the RTL
       whose kept count still rises on ``result_valid``. Passing.
   * - E2
     - Two 1.0 bench checks conflict with the change. The ``frame_wrap`` run
       expects a write to 0x038 to end with ``apb_pslverr``, and every run
       expects ``CAP[31:24]`` to read 0.
     - medium
     - The bench expects ``revision`` 1 wherever it compares ``CAP`` (the
       power-on check of every run and the read before each cut access in
       ``apb_reset_phases``), and 0x038 leaves the list of unmapped
       addresses, on which 0x03C stays. No other 1.0 check changes.
     - All twelve runs of the 1.1 bench, whose 1.0 tests run with
       ``SINR_MIN`` at 0. Passing.
   * - E3
     - Sign-off allows twelve bench runs and 1.0 uses all twelve, so the new
       directed cases cannot have runs of their own.
     - medium
     - The new cases run as further tests in five existing runs, each after
       the 1.0 test of its run.
     - The bench check of sign-off. Passing.
   * - E4
     - The first description of the change said that a 1.0 block reads 0 at
       0x038. The address lies above the last 1.0 register, so a 1.0 block
       answers it with ``apb_pslverr`` and it cannot tell the versions apart.
     - low
     - The interface page says that a 1.0 block refuses 0x038 and that
       ``CAP[31:24]`` is the version test.
     - The ``CAP`` read at power-on in every run, and bench run
       ``frame_wrap``, which also checks the ``SINR_MIN`` field and that
       0x03C still answers with ``apb_pslverr``. Passing.

The other directed cases of the change run after the 1.0 tests as follows.
Each floor case replays the last window of its run's 1.0 test, and its floors
are set from the model's own results for that window.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Run
     - Case
     - Checks
   * - ``workload``
     - ``workload_floor``
     - Floor above every result (E1), then a floor between the best and the
       second best record. A ``SINR_MIN`` write while busy is refused, and
       writes back to back while the last record is released are refused
       until busy falls, when the first one lands. Seen to fail with
       ``SINR_MIN`` left out of the config decode.
   * - ``fe_reset``
     - ``adjacent_peaks_floor``
     - Floor equal to the eleventh best ``sinr``, so that this record is sent
       with ``last`` and the twelfth is not. A front-end reset while the
       records wait, and a ``SINR_MIN`` read in the first APB cycle after it
       that returns the floor. Seen to fail with a strict compare.
   * - ``moving_paths``
     - ``moving_paths_floor``
     - Floor between the twelfth and thirteenth best record. APB resets in a
       ``SINR_MIN`` write, once while idle and three times during the
       search, each followed by an access in the first APB cycle after it.
       The floor is kept.
   * - ``core_reset``
     -
     - A core reset while samples flow and a ``SINR_MIN`` write is in flight,
       with the floor at 0x7C01. Reads from the first APB cycle after it are
       refused or return 0, and those set up after the refusal window return
       0. Seen to fail with the register left out of the core reset.
   * - ``frame_wrap``
     -
     - ``SINR_MIN`` reset value and field, other registers untouched by its
       writes, and 0x03C unmapped.

Review of release 1.2
---------------------

Release 1.2 builds the block again with the function of 1.1, a tree of the
block's own design and repairs changed by cause. The plan's 1.2 section was
reviewed against the requirements, the released records and sign-off's
documentation, and the review raised five cases, P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree stage's estimate read 3.95 ns for the 1.1 tree, which reads
       4.81 ns on sign-off's extraction after routing, so a tree judged at
       that stage already meets the 4.0 ns bound.
     - high
     - Trees are ranked at the tree stage but accepted only on a routed
       build, by the clock check on sign-off's extraction and by sign-off's
       power and timing checks run with ``--only``.
     - Every tree in runs/power_recovery.rst was routed and extracted. One
       designed tree read 3.51 ns at the deepest register at the tree stage
       and 4.23 ns on sign-off's extraction after routing (run t8), so the
       stage figure ranked no tree. The clock check on run release-1.2 reads
       3.665 ns. Passing.
   * - P2
     - 6d84ad6, signed off beside the limits of its time, reads 94.95 mW and
       603,209 um2 against the 1.2 goals of 91.5 mW and 585,000 um2, and its
       limits file no longer equals the lock.
     - medium
     - Each release keeps the verdict that it was given beside the limits of
       its time, which its commit holds. The README's release table says so.
     - The README's release table. No run.
   * - P3
     - Splitting ``line`` behind ``u_line_gate`` (448 flops) in the RTL
       rewrites those blocks, so the mutant draw moves while the bench is
       held fixed.
     - medium
     - The gates are split in the layout and the RTL stays 1.1's. The
       equivalence checker pairs no clone with an RTL gate, so the proof
       goes in two steps: the RTL against the routed netlist with each clone
       merged into its original, and that netlist against the routed one.
     - ``make equiv-final`` (both steps pass), sign-off's ``equiv`` and
       ``rtl`` checks, and the mutant check on the unchanged RTL. A clone
       rewired to another gate's enable fails the second step. Sign-off's
       ``equiv`` and ``rtl`` checks passed on a layout with clones (run t18)
       and in run release-1.2. Passing.
   * - P4
     - Run full1's shallower tree read 91.5 mW at the workload on an older
       bench that reads about 0.7 mW low, so a tree alone is worth about
       2.7 mW at the workload, not the 4 mW that the Clock group at ss
       suggested.
     - medium
     - The goal stays at 91.5 mW, and the power of each change is read by
       sign-off's power check on the routed layout, split by group with
       ``make power-groups``.
     - Sign-off's power check and ``make power-groups`` on release 1.1 and
       run release-1.2 (runs/power_recovery.rst). The core tree and gates fell
       from 10.07 to 7.73 mW, but the block reads 92.73 mW, so the goal
       is missed and listed as open in ``tb/pending``.
   * - P5
     - 1,396 tree cells came from run leaf and 12 levels from run clocks,
       and the clock check counted arrivals, not cells.
     - low
     - The clock check counts the core tree's cells from the pin to the
       sinks, the RTL's gates apart, and gives levels. Its count on release
       1.1, 1,369 cells and 15 levels, is the baseline, and the bound is
       half of it.
     - ``make check-clocks`` on release 1.1 (fails on 4.91 ns and 1,369
       cells, as it must) and on run release-1.2 (662 cells, 9 levels,
       3.665 ns). Passing.

Review of release 1.3
---------------------

Release 1.3 is the base that the modem tapes out, with the function of 1.2
and spare cells for metal-only changes, and it must meet the routed
estimate's correlation again. The plan's 1.3 section was reviewed against
the requirements, the released 1.2 scripts, checks and records, and
sign-off's documentation, and the review raised five cases, S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares added after placement with their clocks joined only in the tree
       stage stop the placement stage's constraint check on unclocked pins.
       The floorplan check takes every ``sdf*`` cell for a scan flop and
       fails on flops in no chain, its channel rule fails on a group in a
       channel, the equivalence job refuses unread and unreset registers, and
       the tree script stops on a gate that drives no net.
     - high
     - Spares have one name pattern, ``spare_gNN_``. The spare gate's clock
       pin is on ``core_clk`` from placement, groups stay out of the
       channels, and the constraint check, the floorplan check, the clock
       check, the reset-spread check, the gate split and the tree script
       treat the pattern apart, each rule seen to fail once on a bad spare.
       The equivalence checker proved the routed netlist with its spares
       without a job key, and fails a spare wired into the logic.
     - ``make ci`` (placement's fault runs and ``check-spares-bad``, each
       failing on its own message), ``make equiv-final`` on run sp1's layout
       (both steps pass; a spare wired into ``fgr_valid`` fails), and sign-off
       with its ``equiv``, ``rtl`` and ``structure`` checks and every own
       check in runs record-1.3 and release-1.3. Passing.
   * - S2
     - A metal-only change cannot repair, and the 1.1 floor missed setup by
       1.073 ns unrepaired and needed two hold buffers and a clock buffer,
       so two buffers a group would spread one such change over about 41
       groups.
     - high
     - Each group carries 2 ``buf_4`` and 2 ``dlygate4sd3_1`` beside its 16
       gates and 4 flops. The plan states the change that the spares carry
       near any point, about 4 flops and 20 gates with their repair, and
       names a change of the floor's size a new base.
     - The plan's spare cell section, and ``check-spares`` in run
       record-1.3 (30 groups, 930 cells). The 1.3.1 change on the routed
       base has not been run, so the capacity is derived, not shown.
   * - S3
     - 100 spare flops on ungated leaves draw about 0.7 mW with their leaves,
       which takes 92.73 mW over the 93.0 mW ceiling.
     - high
     - The flops of each group sit behind a spare clock gate whose enable is
       tied low.
     - Sign-off's power check and ``make power-groups`` in runs record-1.3 and release-1.3:
       92.792 mW, of which the spares draw 0.064 mW, all at the 30 spare
       gates' clock pins. Passing.
   * - S4
     - Four spare flops on a clkbuf_8 leaf of 5 to 8 pins break the leaf slew
       aim, and cut as free registers they take 690 to 716 tree cells
       against 684.
     - medium
     - The spare gate hangs on a band leaf and drives its flops with no
       leaf, and the clock check counts spare gates and flops apart.
     - ``make check-clocks`` in runs record-1.3 and release-1.3: 675 tree cells, 30 spare
       gates and 120 spare flops counted apart, 3.724 ns, skew 0.567 ns, and
       sign-off's clock check (slew at most 142.8 ps at tt). The check fails
       on a spare gate behind a leaf and on a functional gate without one
       (``check-clocks-bad``). Passing.
   * - S5
     - 1.1% of 595,200 um2 buys 28 groups, while a 250 um reach over the core
       takes 40 to 54 grid points, and a 602,000 um2 ceiling leaves nothing
       for the spread between builds.
     - medium
     - The grid covers the standard-cell regions only, 30 groups of 281.5 um2
       within a spare budget of 10,000 um2, and the area ceiling is 607,000
       um2.
     - Sign-off's placement and goals checks in runs record-1.3 and release-1.3 (603,237
       um2), and ``check-floorplan`` and ``check-spares`` (8,446 um2 of
       spares, every logic cell within 243.6 um of a group). Passing.


Review of release 1.3.1
-----------------------

Release 1.3.1 adds a software abort of a waiting job as the first change in
metal alone on release 1.3's layout. The plan's 1.3.1 section was reviewed
against the requirements, the 1.3 layout and its records, and sign-off's
documentation, and the review raised five cases, M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A change started from the routed database before the ECO stage
       either repeats that stage's six resizes or differs from the released
       layout in six cells and all the fill, and it overwrites the base's
       final layout, so one ``make signoff`` cannot sign off both.
     - high
     - The change starts from release 1.3's final layout, after its ECO
       stage and with its fill, copied under its own name
       (``build/abort/start/eliasite_srch_1.3.*``). The metal-only stage
       runs no repair and writes ``build/abort/flow``, and ``make signoff``
       signs off the base and the change one after the other.
     - The change's sign-off with ``[frozen]`` on that start in runs
       abort-r2 and release-1.3.1: ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` 0, ``base_layers`` kept.
   * - M2
     - The nets that the change joins carry met4 and via3, so rerouting them
       on met1 to met3 takes those off, and the router moves neighbours'
       wires whatever their wire type.
     - high
     - Every net but the change's new nets keeps its wiring. The new nets
       and the joined nets' new branches are routed on met1 to met3 in a
       session of their own, with all other wiring held as special wiring
       and met4 blocked around the change, and merged into the layout; the
       merge stops on a joined net that lost a wire of its own. The one net
       whose lost pin hangs from met4 keeps its old wire, cut back to it.
     - The change's sign-off in runs abort-r2 and release-1.3.1:
       ``layers`` via3, met4, via4 and met5 unchanged, ``nets_rerouted``
       28 against 40, routing and antenna checks passing.
   * - M3
     - Gating the search's end pulses for the abort needs a net across the
       most congested channel, and a gate near the state registers leaves
       the selection to run after an aborted job.
     - medium
     - The abort acts on a waiting job only, by clearing ``timing_valid``,
       so it meets no search end, and the search's begin term is qualified
       by ``timing_valid`` next to the state registers.
     - The patched bench's ``sw_abort`` test on the patched RTL in
       ``make change-bench`` and in the change's sign-off (``bench``): an
       abort in the cycle before the search's begin, in its cycle and in the
       cycle after, each found by a sweep that fails when it does not meet
       that cycle, and each outcome checked against the model's start race.
       The four abort cases fail on release 1.3's RTL (at the revision
       check), and ``make change-hand-mutants`` shows ``sw_abort`` failing
       on the patched RTL with the begin term left without
       ``timing_valid``.
   * - M4
     - A decode at the APB bridge's group, 0.5 mm from the nets that it
       reuses, needs at least six nets over 300 um against two buffers a
       group.
     - medium
     - The logic takes 12 spares of group 14 and 2 of group 15, each the
       nearest free spare of its cell to the nets that it joins, as the
       stage's query checks before it starts.
     - The change's spare table and its query in the metal-only stage,
       ``make change-checks`` (``check-spares`` of the change), and sign-off's
       slew and timing in runs abort-r2 and release-1.3.1.
   * - M5
     - An abort that keeps ``timing_valid`` lets the next trigger start a
       search over a window that spans the front end's gap, with a stale
       frame position and no flag.
     - medium
     - The abort clears ``timing_valid``, so triggers are dropped and
       counted until software writes ``FRAME_POS``, which also restarts the
       contiguous count.
     - The patched bench's ``sw_abort`` test (an abort with the front end
       stopped, then triggers before and after ``FRAME_POS``) and
       ``sw_abort_fe`` (the abort beside a front-end reset), checked against
       the model's table, in ``make change-bench`` and the change's
       sign-off. With the abort decode tied off in the patched RTL, all four
       abort cases fail (``make change-hand-mutants``).
