Release 1.3.2: held APB access
==============================

Release 1.3.2 refuses an APB access whose access phase the master held
through an APB reset, where release 1.3.1 carried it out a second time, and
carries release 1.3.1's software abort. Both are made in metal alone on
release 1.3's final layout. The plan's section "Release 1.3.2: held APB
access" gives the logic, and the interface page ("Resets") the outcome. The
release also corrects the sample FIFO's release-count assertion and adds the
reset notice check, neither of which changes the layout. ``make change-final
change-views THREADS=8`` built the changed layout, and sign-off judged it
with ``signoff/eliasite_srch_resets.toml``.
Run resets-r1 was that sign-off with ``--record`` on the first complete
table. It passed every check but two: ``frozen`` found the clock tree
changed at the three flops that leave their group's gated clock, which the
configuration now lists under ``except``, and ``electrical`` found
``apb_penable`` meeting logic without a buffer, which a spare ``buf_4`` now
mends. Run resets-t2 judged the final table with ``--only`` on the checks
that the buffer touches. Run resets-r2 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 187e0f3. It
rebuilt release 1.3's final layout and the changed layout exactly (the same
final DEFs as the working builds) and gave SIGNOFF PASS (32 checks), but the
project's clock check failed on the three flops, since it held every spare
flop to its group's gate; the check now walks the flops that a change's
table clocks as registers. Run release-1.3.2 is the same command from a
clean checkout of commit daa4800. It rebuilt both final DEFs as before and
gave SIGNOFF PASS (32 checks), and every one of the project's own checks
passed, the change's equivalence, mask and fault runs among them. Run
release-1.3.2-base was ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--release``
in the same checkout, on release 1.3's own layout, whose sign-off
configuration changed in two reasons. It gave SIGNOFF PASS (31 checks) with
setup +0.148 ns, hold +0.097 ns at ff_n40C_1v95 and 92.79 mW, as in run
release-1.3, and every own check passed; the reset notice check gave at most
1.494 ns against 32.552 ns there too.

Cause and mend
--------------

The bridge started every select not yet answered once the core had seen the
last APB reset. An APB reset clears the bridge's ``busy`` and request toggle,
and its notice clears the core side's ``pending`` and acknowledge, so
nothing recorded that the core had already carried out the access in flight.
When the master held the access phase through the reset, the bridge started
it again. The patched bench's new case ``apb_reset_held`` holds a ``CMD``
write of 1, with ``CTRL`` at 0, through an APB reset at 40 points of the
access. On release 1.3.1's RTL all 39 held writes completed without
``apb_pslverr``, 21 to 23 edges after the release, and ``DROPS`` rose by 2
at 33 points and by 1 at the 6 earliest (``make change-unmended``).

The bridge now keeps ``apb_penable`` from the two edges before it leaves
reset, in two registers without a reset, and refuses an access phase that
was under way at both, until the register ``settled``, cleared by the APB
reset, is set. The first form of the mend took ``apb_penable`` high before
``settled`` alone as held. The bridge leaves reset two edges after
``apb_presetn`` rises, so an access whose setup phase fell in those edges was
refused too: ``moving_paths`` and ``apb_reset_alone`` failed on an access in
the first cycle after the reset answered with ``apb_pslverr``. With the mend,
every held write completes with ``apb_pslverr`` and read data 0 at the fourth
edge after the release, ``DROPS`` rises by 1 at 33 points and by 0 at 6, and
all twelve runs pass.

The release-count assertion fired in ``fe_notice_core_reset``, a core reset
60 to 85 ns after a short front-end reset's release and up to 800 ns, at the
first of its five points (``make change-unmended``). The assertion now
allows the front-end notice to stand past the count up to eight edges beyond
the core's reset notice, and the case passes with the registers, samples and
next search as the interface page gives them.

The change
----------

.. image:: ../doc/images/resets_change.png
   :width: 640
   :alt: The change's nets alone, from groups 14 and 15 near the registers to groups 06 and 07 near the APB bridge

The picture (``make change-picture``) shows the change's nets alone over the
cells between the groups that it takes, release 1.3.1's nets at the top and
this release's at the bottom.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares taken
     - 26 of 930: release 1.3.1's 14 and 12 more, 11 in group 06 (3
       ``sdfrtp_1``, 2 ``mux2_1``, a ``nand2_1``, an ``inv_2``, a ``buf_4``,
       a ``dlygate4sd3_1``, 2 ``diode_2``) and a ``nand2_1`` in group 07
   * - Pins rewired
     - 76, of which 11 on logic cells: release 1.3.1's 5 and 6 on the
       bridge's start, refusal, acceptance, ``busy`` and request terms
       (``_35251_/A``, ``_67182_/B``, ``_37138_/A``, ``_35339_/B1``,
       ``_41762_/A2``, ``_67031_/A2``)
   * - Nets
     - 23 new, 13 joined, 13 that lose a pin, 1 cut back to its met4; 50 in
       all, 1,775 new wire and via elements
   * - Cells added, removed, resized, moved (sign-off's ``frozen``)
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's ``frozen``)
     - 50 against the goal of at most 50
   * - Clock tree (sign-off's ``frozen``)
     - release 1.3's cells; the three flops of group 06 moved from the
       group's gate to ``clknet_leaf_2_apb_pclk``, listed under ``except``
   * - Stage's own checks
     - 0 wiring faults but the 38 dead ends of the cut-back net, 0 routing
       rule violations, 0 antenna violations, 0 slew or load misses; setup
       WNS +0.034 ns and hold +0.442 ns (ss) and +0.099 ns (ff) by its own
       extraction, as for release 1.3
   * - Stage's time
     - 60 s, at THREADS=8

Before and after
----------------

Every figure is sign-off's (extracted, with OCV) unless the row names a
project check. The 1.3.2 column is run release-1.3.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1 (release-1.3.1)
     - 1.3.2
   * - Setup slack at ss_100C_1v60 (ns)
     - +0.149
     - +0.148
   * - Hold slack at ff_n40C_1v95 and ss_100C_1v60 (ns)
     - +0.096, +0.431
     - +0.096, +0.431
   * - Slew and capacitance misses, ports without a buffer
     - 0
     - 0
   * - Power at the workload (mW)
     - 92.792
     - 92.813
   * - Standard-cell area (um2)
     - 603,237
     - 603,237
   * - Signal wire length (um)
     - 3,425,092
     - 3,426,989
   * - Nets rerouted against 1.3 (``frozen``)
     - 28 (goal: at most 40)
     - 50 (goal: at most 50)
   * - Spares taken; free gates in groups 06, 07, 14 and 15
     - 14; 16, 16, 6 and 15
     - 26; 12, 15, 6 and 15
   * - Farthest logic cell from a group with free gates (``check-spares``)
     - 243.6 um
     - 243.6 um
   * - Core tree cells, insertion delay, skew (``check-clocks``)
     - 675, 3.724 ns, 0.567 ns
     - 675, 3.724 ns, 0.567 ns
   * - ``apb_pclk`` registers, insertion delay, skew (``check-clocks``)
     - 100, -, -
     - 103, 1.501 ns, 0.117 ns
   * - Reset notices behind what they guard, at most (``check-reset-notice``)
     - -
     - 1.494 ns against 32.552 ns (ss_100C_1v60)
   * - Routed estimate against sign-off, 500 worst endpoints
       (``check-correlation``)
     - within 0.600 ns, mean -0.001 ns
     - within 0.598 ns, mean -0.004 ns
   * - Setup drop from placement, tree and global route
       (``check-margins``)
     - +0.056, +0.086, -0.003 ns
     - +0.057, +0.087, -0.002 ns
   * - Equivalence with the patched RTL (``change-equiv``, sign-off's
       ``equiv``)
     - proven
     - proven, with the register table
   * - Masks that differ from 1.3 (``change-masks``)
     - mcon, met1, via, met2, via2, met3
     - mcon, met1, via, met2, via2, met3
   * - Bench, mutants, coverage
     - 12 runs; 27 of 30 and 20 of 20; 98.9% lines, 97.6% branches
     - 12 runs with the abort and reset cases; 27 of 30 and 20 of 20, none
       of the drawn mutants in the refusal of a held access; 98.9% lines,
       97.6% branches
   * - Static IR drop, DRC, LVS, antenna
     - 0.65%; none
     - 0.65%; none

The worst setup path is release 1.3's, from ``u_apb_bridge.reg_addr[0]``
through the list address adder to ``u_regs.list_data[7]``.

Excerpts of run release-1.3.2's log (sign-off's verdict and the new
project check at ss_100C_1v60)::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        13 of 13 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS eliasite_srch_resets: 32 passed; not applicable: levels, faults
    reset_notice: ss_100C_1v60 apb_presetn u_apb_bridge.u_notice_apb_reset: difference 0.618 ns against 12.800 ns of core_clk: pass
    reset_notice: ss_100C_1v60 core_rst_n u_apb_bridge.u_notice_core_reset: difference 1.124 ns against 20.000 ns of apb_pclk: pass
    reset_notice: ss_100C_1v60 fe_rst_n u_sample_fifo.u_notice_fe_reset: difference 1.121 ns against 12.800 ns of core_clk: pass
    reset_notice: ss_100C_1v60 core_rst_n u_sample_fifo.u_notice_core_reset: difference 1.494 ns against 32.552 ns of fe_clk: pass
    signoff: release 1.3.2 signed off, and every own check passed

Sign-off's mutant draw of the patched RTL left three survivors, the same
three as on release 1.3 (``tb/bench.mk``). Of its 52 mutants, four lay in
the APB bridge (``pending``, the APB notice's synchronizer, the core
notice's wait, ``reg_write``) and none in ``penable_delay``, ``settled`` or
the refusal of a held access, so the draw does not judge that logic; ``make
change-unmended`` does, by reverting the mend.

Attempts that failed
--------------------

Each attempt was built with the metal-only stage from the same start and
judged by the stage's own checks and timing.

#. ``settled``'s clear first joined ``net1630``, a buffered copy of the APB
   reset that drives most of the bridge's registers. The merge stopped,
   because the router had dropped four short met1 pieces of that net's own
   wire. The clear now joins ``_03802_``, the APB reset after its
   synchronizer and test-mode mux, which feeds ``net1630``.
#. ``held`` first read ``apb_psel`` from its input buffer (``net7072``, a
   ``buf_1``) in a ``nand2_1`` of group 07 near the bridge. The buffer's
   slew rose to 1.09 ns against 1 ns. ``held`` now reads ``apb_penable``
   alone, since an access phase of another slave starts nothing without
   ``apb_psel``.
#. ``apb_penable`` has no driver in the block, and its wire from the pin to
   group 07, about 420 um on met2 and met3, broke the antenna rule on met3
   (side-area ratio 3,563 against 2,774 with one diode and 2,948 with two).
   The spare query now counts a port's pin among a net's pins, so the cells
   that take ``apb_penable`` stand in group 06, about 190 um from the pin,
   where two diodes hold the rule.
#. The three flops first took ``clknet_leaf_1_apb_pclk``, the nearest
   ``apb_pclk`` leaf to group 06. The merge stopped, because the router had
   dropped a met3 patch of that net's own wire. ``clknet_leaf_2_apb_pclk``
   passed.
#. The refusal's input was first a ``nor2_1`` and an ``inv_2`` of group
   06, which took the core's notice from ``net3163``, an ``inv_1`` near the
   bridge. Its slew rose to 1.04 ns. It is now a ``nand2_1`` of group 07 on
   the notice's complement and ``settled``'s next state.
#. The register that takes ``apb_penable`` missed hold by
   0.032 ns at ff_n40C_1v95 (the stage's timing). A ``dlygate4sd3_1`` of
   group 06 now stands before it.
#. ``apb_penable`` first met the held mux and the delay cell straight from
   its pin. Sign-off's electrical check (run resets-r1) requires a buffer or
   pad at every digital port, so a ``buf_4`` of group 06 now takes the pin
   and drives both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - resets-r1
     - sign-off with ``--record`` on the table without the input buffer,
       started on the sources committed as 17b1638 and deef2be
     - 29 passed; ``frozen`` failed on the three moved flops and
       ``electrical`` on ``apb_penable``; 18 figures recorded
   * - resets-t2
     - sign-off ``--only`` (antenna, frozen, electrical, slack, routing,
       goals) on commit 187e0f3
     - all passed, setup +0.148 ns, hold +0.096 ns, 50 nets rerouted;
       ``goals`` could not judge the figures of checks that the run left out
   * - resets-r2
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
       checkout of commit 187e0f3
     - SIGNOFF PASS, 32 checks; own checks: ``check-clocks`` failed on the
       three flops on the ``apb_pclk`` leaf
   * - release-1.3.2
     - the same from a clean checkout of commit daa4800
     - SIGNOFF PASS, 32 checks; every own check passed; the figures above
   * - release-1.3.2-base
     - ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--release`` in the same
       checkout, release 1.3's layout
     - SIGNOFF PASS, 31 checks; every own check passed

The equivalence job of the changed layout (``make change-equiv``) first
ended with exit 2, "no relation between the registers", since the checker
pairs registers by name and the three flops kept their spare names. With the
flops named as synthesis names their registers (``eco/resets/registers.csv``)
it proved the layout equal to the patched RTL, and with two registers swapped
in the table it ended with exit 2 again (``make change-equiv-bad``). ``make
change-unmended`` built the patched bench without the RTL mends and both new
cases failed, each on its own line quoted above.
