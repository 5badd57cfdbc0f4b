Release 1.3.1: software abort
=============================

Release 1.3.1 adds the software abort of a job that waits for samples
(interface page, "Software abort") and revision 2 to release 1.3's final
layout, in metal alone. The plan's section "Release 1.3.1: software abort"
gives the logic and the stage. ``make change-final change-views THREADS=8``
built the changed layout from the base's final layout, and sign-off judged it
with ``signoff/eliasite_srch_abort.toml``. Run abort-r1 is that
sign-off with ``--record`` on commit 65c11d8, whose first table failed the
correlation target (below). Run abort-r2 renewed the record with ``--only
frozen,parasitics,slack,electrical,clocks,power,routing,placement,goals``
on the final table, and ``make change-checks`` ran on its output. Run
release-1.3.1 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 1b41f09: SIGNOFF PASS for the 1.3 base (31 checks)
and for 1.3.1 (32 checks), and every own check passed on both layouts. It
rebuilt both layouts exactly (the same final DEF as the working builds) and
gave the same figures as run abort-r2. The figures below come from run
release-1.3.1, and the 1.3 column from run release-1.3.

The change
----------

.. image:: ../doc/images/abort_change.png
   :width: 640
   :alt: The change's nets alone over groups 14 and 15 and the registers' decode

The picture (``make change-picture``) shows the change's 29 nets alone,
over the cells between group 14 (left) and group 15 (right), 451 by 160 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares taken
     - 14 of 930: 12 in group 14 (3 ``nor2_1``, 2 ``nand2_1``, 1
       ``inv_2``, 2 ``a21oi_1``, 2 ``mux2_1``, the high output of a
       ``conb_1``, a ``diode_2``) and 2 in group 15 (a ``mux2_1``, the high
       output of a ``conb_1``)
   * - Pins rewired
     - 42, of which 5 on logic cells (``_67038_/A1``, ``_67039_/A1``,
       ``_35552_/C``, ``_38675_/C``, ``u_regs.reg_rdata[25]$_DFF_PP0_/D``)
   * - Nets
     - 13 new, 8 joined (new branches only, their own wires kept), 6 that
       lose a pin (wires taken off on met1 to met3), 1 cut back to its met4
       (``_04112_``, its old wire kept with 38 dead ends); 28 in all, 830
       new wire and via elements
   * - Cells added, removed, resized, moved (sign-off's ``frozen``)
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's ``frozen``)
     - 28 against the goal of at most 40
   * - Masks that differ from release 1.3 (``make change-masks``)
     - mcon, met1, via, met2, via2, met3; 285 contact instances of the top
       differ. The local interconnect, poly, diffusion, wells, via3, met4,
       via4, met5 and every pin and label layer are release 1.3's
   * - Stage's own checks
     - 0 wiring faults but the 38 dead ends of the cut-back net, 0 routing
       rule violations, 0 antenna violations, 0 slew or load misses
   * - Stage's time
     - 92 s for the query, rewiring, routing, merge and checks, at THREADS=8

Before and after
----------------

Every figure is sign-off's (extracted, with OCV) unless the row names a
project check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release-1.3)
     - 1.3.1 (release-1.3.1)
   * - Setup slack at ss_100C_1v60 (ns)
     - +0.148
     - +0.149
   * - Hold slack at ff_n40C_1v95 and ss_100C_1v60 (ns)
     - +0.097, +0.431
     - +0.096, +0.431
   * - Slew and capacitance misses
     - 0
     - 0
   * - Power at the workload (mW)
     - 92.792
     - 92.792
   * - Standard-cell area (um2)
     - 603,237
     - 603,237
   * - Signal wire length (um)
     - 3,423,040
     - 3,425,092
   * - Nets rerouted against 1.3 (``frozen``)
     - -
     - 28 (goal: at most 40)
   * - Spares taken; free gates in groups 14 and 15
     - 0; 16 and 16
     - 14; 6 and 15
   * - Farthest logic cell from a group with free gates (``check-spares``)
     - 243.6 um
     - 243.6 um
   * - Core tree cells, insertion delay, skew (``check-clocks``)
     - 675, 3.724 ns, 0.567 ns
     - 675, 3.724 ns, 0.567 ns
   * - Routed estimate against sign-off, 500 worst endpoints
       (``check-correlation``)
     - within 0.622 ns, mean -0.017 ns
     - within 0.600 ns, mean -0.001 ns
   * - Setup drop from placement, tree and global route
       (``check-margins``)
     - +0.057, +0.087, -0.002 ns
     - +0.056, +0.086, -0.003 ns
   * - Equivalence with the patched RTL (``change-equiv``, sign-off's
       ``equiv``)
     - -
     - proven
   * - Masks that differ (``change-masks``)
     - -
     - mcon, met1, via, met2, via2, met3
   * - Bench, mutants, coverage
     - 12 runs; 27 of 30 and 20 of 20; 98.9% lines, 97.6% branches
     - 12 runs with the abort cases; 27 of 30 and 20 of 20, none of the
       drawn mutants in the abort's logic; 98.9% lines, 97.6% branches
   * - Static IR drop, DRC, LVS, antenna
     - 0.65%; none
     - 0.65%; none

The worst setup path of 1.3.1 is release 1.3's, from
``u_apb_bridge.reg_addr[0]`` through the list address adder to
``u_regs.list_data[7]``. The change's nets do not touch it.

Sign-off of 1.3.1 in run release-1.3.1 (``build/signoff/eliasite_srch_abort``),
each check's verdict line as the command printed it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  crossings    9 of 9 items passed, 141 s
   PASS  frozen       10 of 10 items passed, 368 s
   PASS  placement    4 of 4 items passed, 1056 s
   PASS  equiv        6 of 6 items passed, 1115 s
   PASS  lvs          11 of 11 items passed, 1645 s
   PASS  bench        17 of 17 items passed, 2192 s
   PASS  antenna      1 of 1 items passed, 2303 s
   PASS  rtl          7 of 7 items passed, 2619 s
   PASS  electrical   19 of 19 items passed, 3448 s
   PASS  parasitics   3 of 3 items passed, 3450 s
   PASS  corners      12 of 12 items passed, 3453 s
   PASS  slack        45 of 45 items passed, 3453 s
   PASS  grid         7 of 7 items passed, 3496 s
   PASS  coverage     3 of 3 items passed, 3602 s
   PASS  power        5 of 5 items passed, 3658 s
   PASS  clocks       22 of 22 items passed, 3732 s
   PASS  constrained  19 of 19 items passed, 3732 s
   PASS  sdc          24 of 24 items passed, 3732 s
   PASS  exceptions   3 of 3 items passed, 3732 s
   PASS  drc          3 of 3 items passed, 3783 s
   PASS  ir           2 of 2 items passed, 3803 s
   PASS  macros       11 of 11 items passed, 3812 s
   PASS  routing      6 of 6 items passed, 3835 s
   PASS  gatesim      24 of 24 items passed, 4011 s
   PASS  mutants      2 of 2 items passed, 4352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eliasite_srch_abort: 32 passed; not applicable: levels, faults

Attempts that failed
--------------------

Each attempt below was built with the metal-only stage from the same start,
and judged by the stage's own timing (the flow's extraction) or by
sign-off's checks with ``--only``.

#. The abort decode first reused the trigger decode's own terms
   (``_00671_`` and ``_00772_``) as inputs of two ``nor2_1`` spares in group
   14. The stage's timing showed 1.22 ns of slew on those gates' outputs
   against the 1 ns limit. The decode now reads the address buffers
   (``net1730``, ``net1740``, ``net1737``) that feed the trigger decode, and
   is split into smaller terms, each of which drives one or two gates.
#. Read data bit 25 first took the CAP term at its read multiplexer, with a
   ``mux2_1`` of group 15 on ``_04111_``. That net's driver is weak and the
   nearest spare about 220 um away, and the stage's timing showed 2.23 ns of
   slew.
#. Bit 25 was then rebuilt from the inputs of its ``o22ai`` read term with
   gates of group 14. The stage passed, but sign-off's electrical check (run
   abort-t1, ``--only`` with ``frozen``, ``parasitics``, ``slack`` and
   ``electrical``) found 1.056 ns and 1.027 ns of slew on ``net7466`` and
   ``_03887_`` against 1 ns. Taking the term at the bit's register instead,
   with a ``mux2_1`` of group 15 between the register's next-state net
   ``_04112_`` and its ``D`` pin, passed. Run abort-t1 also showed that ``[frozen]``'s ``layers``
   lists the layers that must not change: with mcon to met3 listed, as the
   change's brief first had it, ``frozen`` failed on the change's own wires.
   The configuration lists via3, met4, via4 and met5.
#. The new branch of the joined ``net1770`` (write data bit 1) was first
   routed with met4 free, and the router took met4 for it. The stage then
   blocked met4 around the change, but for the joined nets' own met4, and the
   merge stops on new wire off met1 to met3.
#. The long met3 of ``net1770`` that the new ``nand2_1`` input would charge
   broke the antenna rule; group 14's ``diode0`` on that net mended it.
#. The decode first read address bits 0, 1 and 2 from their buffered nets
   (``net1730``, ``net1737``, ``net1740``), which also carry the list read's
   critical path through an adder to ``u_regs.list_data[7]``. Sign-off
   passed every check (run abort-r1, the first record run of the change, on
   commit 65c11d8), but setup fell from release 1.3's +0.148 ns to +0.099 ns
   on that path (from ``u_apb_bridge.reg_addr[1]``), and the routed
   estimate, which gave it +0.773 ns, lay 0.674 ns from sign-off, over the
   0.64 ns target (``make change-checks``). Release 1.3's difference on the
   same endpoint was 0.622 ns.
#. Bit 1 alone was then taken from ``net1739``, the inverted copy of bit 1
   that feeds the trigger decode, through a spare inverter. Setup stayed at
   +0.0995 ns, now from ``u_apb_bridge.reg_addr[0]`` (run abort-t3,
   ``--only`` with ``frozen``, ``parasitics``, ``slack``, ``electrical``,
   ``antenna`` and ``routing``), since bits 0 and 2 still carried the
   branches.
#. The decode then read the trigger decode's own two-bit terms ``_00671_``
   and ``_00772_`` again (as in the first attempt above). The stage's timing
   was back at release 1.3's, but both ``nor2_1`` terms broke the slew limit
   (1.22 and 1.29 ns).
#. The decode now takes the two-bit terms that an ``and2_1`` drives
   (``_00769_``, bits 0 and 1 both high, and ``_00758_``, bit 2 high and
   bit 3 low) with the copies of bits 1 and 3 that feed the trigger decode
   (``net1739``, ``net1745``). The stage's timing is release 1.3's (setup
   WNS +0.034 ns by its own extraction, as for 1.3) with no slew miss. The
   query then chose ``nand2`` for write data bit 1, and the merge stopped
   because the router had changed a met3 piece of ``net1770`` at its ``B``
   pin; with the inputs swapped (``A`` on ``net1770``) it passed, and the
   query's nearest diode, ``diode1``, protects the net.
#. The net cut back to met4 (``_04112_``) first lost the elements that
   touched the held layers, which left wiring faults and a met1 piece under
   the minimum area. The trim now keeps every element that touches a held
   layer, and the final check allows dead ends on that net alone.

Runs
----

The change's trials were built at THREADS=8 with ``make change-final`` in
the working tree.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - abort-t1
     - sign-off ``--only`` (frozen, parasitics, slack, electrical) on the
       third attempt's table
     - slew 1.056 and 1.027 ns on ``net7466`` and ``_03887_``; ``frozen``
       failed with mcon to met3 listed as layers
   * - abort-t2
     - sign-off ``--only`` (frozen, parasitics, slack, electrical, routing,
       antenna, equiv, structure) on the table of commit 65c11d8
     - all passed, setup +0.0987 ns, 29 nets rerouted
   * - abort-r1
     - sign-off with ``--record`` on commit 65c11d8, then ``make
       change-checks``
     - SIGNOFF PASS (31 checks); ``check-correlation`` failed, 0.674 ns on
       ``u_regs.list_data[7]``
   * - abort-t3
     - sign-off ``--only`` after bit 1 moved to ``net1739``
     - all passed, setup +0.0995 ns
   * - abort-t4
     - sign-off ``--only`` (frozen, parasitics, slack, electrical, equiv,
       antenna) on the final table
     - all passed, setup +0.1486 ns, 28 nets rerouted
   * - abort-r2
     - sign-off ``--record --only`` on the final table, then ``make
       change-checks``
     - every check run passed but ``goals``, which a partial run cannot
       judge (no bench figures); every own check passed
   * - release-1.3.1
     - ``make signoff`` with ``--release`` from a clean checkout of commit
       1b41f09
     - SIGNOFF PASS for 1.3 (31 checks) and 1.3.1 (32 checks); every own
       check passed on both layouts
