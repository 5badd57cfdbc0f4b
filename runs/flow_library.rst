Flow library and ECO stage
==========================

The flow was split into library stages under ``flow/`` and the block's own
files under ``blocks/eliasite_srch/``, and the repairs after detailed
routing became the block's ECO file, which a new ECO stage runs on the
routed database before it writes ``final.odb`` and ``final.def``. The
layout is unchanged. Every run here used THREADS=4, one at a time.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
   * - reference
     - de10617
     - ``make final THREADS=4 BUILD=build/reference``
   * - split trial
     - 07205b9 with the rounds moved out of the route stage (not committed)
     - ``make final THREADS=4 BUILD=build/lib``
   * - library
     - 537647c (every stage), then ce922ba (route and ECO stages)
     - ``make final THREADS=4 BUILD=build/lib``

Layout
------

The restructured stages run the same tool commands with the same values in
the same order (only the macro power grid's name changed), and every DEF
from the floorplan to the global route came out byte-identical to the
reference. Two builds of one DEF still gave different
GDS files, because the writer stamped the date into every library and cell
record. The GDS is now written with zero dates. With the dates zeroed, the
reference's GDS hashes to the value that the library run writes.

.. list-table::
   :header-rows: 1

   * - File
     - reference (sha256)
     - library (sha256)
   * - ``groute.def``
     - d893eed88b165b3a...
     - d893eed88b165b3a...
   * - ``route.def``
     - 3e5eebba28ab19eb...
     - 770b5d0a521bc3cb...
   * - ``final.def``
     - 3e5eebba28ab19eb...
     - 3e5eebba28ab19eb...
   * - ``final.gds``
     - b4755aa993d39e97... (dated), 8f4150c1013d150c... (dates zeroed)
     - 8f4150c1013d150c...

``route.def`` differs on purpose. The route stage now saves the layout
before the fill, which the ECO stage places, so the reference's
``route.def`` (which was also its ``final.def``) is now ``final.def``. The
views written from ``final.odb`` by ``make views`` are byte-identical to the
committed abstract and the three Liberty views.

Where the repairs run
---------------------

In the split trial the route stage saved the database right after detailed
routing and the ECO stage ran the three repair rounds in a new session. The
first round matched the reference exactly. The second round took the wires
off the same 46 nets, but the incremental global route that followed took 875 nets
where the reference's took 877, since it also reroutes nets around the
congestion that it holds in memory. The third round then started from the
same slack and diverged::

    reference:   [INFO RSZ-0094] Found 11 endpoints with setup violations.
                 [INFO RSZ-0040] Inserted 1715 buffers.
                 [INFO RSZ-0051] Resized 1823 instances: 1330 up, 0 up match, 493 down, 0 VT
    split trial: [INFO RSZ-0094] Found 12 endpoints with setup violations.
                 [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 1 down, 0 VT
                 [WARNING RSZ-0062] Unable to repair all setup violations.

The split trial ended with setup WNS -0.029 ns at ss_100C_1v60 against the
reference's +0.032 ns. The route stage therefore runs the block's ECO file
in its own session after detailed routing, as the reference did, and saves
``route.odb`` after those rounds. The ECO stage runs the same file again
from ``route.odb``.

What the ECO stage changed
--------------------------

On this layout the ECO stage's first check found nothing to repair, so it
changed no cell and no net, and only filled the rows. The slack before is
the stage's own extraction before the fill, and the slack after is its
final report. The 2 ps at ss_100C_1v60 between them came with the fill,
since no cell or net changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage, library run
   * - Cells added, removed, resized (fillers aside)
     - 0, 0, 0
   * - Nets changed and rerouted
     - 0
   * - Antenna nets, slew and load misses before
     - 0, 0
   * - Setup WNS before, after (ss_100C_1v60)
     - +0.034 ns, +0.032 ns
   * - Hold WNS before, after (ff_n40C_1v95)
     - +0.052 ns, +0.052 ns

A trial patch on a copy of the library run's build folder
(``make final FLOW_BUILD=build/lib/eco_trial ECO_PATCHES=trial``) put one
``buf_2`` on ``u_regs.code_number[0]``. Only the ECO stage and the GDS
reran. The stage counted one cell added and two nets changed and rerouted
(the buffered net and the buffer's new output net). The buffer moved 4.9 um
in legalization and nothing else moved, detailed routing ended with no
violation, no antenna was found, and the slack stayed as above. The patch
was not committed.

Checks
------

On the library run, ``check-floorplan``, ``check-floorplan-bad``,
``check-cts-faults``, ``check-place-faults``, ``check-scan`` (on
``final.v``) and ``equiv-place`` passed, and ``added-cells`` counts no cell
in the ECO stage's column. Sign-off was not run, so the checks that read
its output (``check-correlation``, ``check-margins``, ``check-clocks``,
``check-reset-spread`` and ``check-views``) were not run either. The final
DEF is the reference's byte for byte, and its GDS differs from the
reference's only in the dates. ``make ci`` was not run as a whole.
