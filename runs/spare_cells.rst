Spare cells, release 1.3
========================

Release 1.3 adds 30 groups of spare cells to the 1.2 block, 930 cells and
8,446 um2, so that a change after tapeout needs new metal masks only. The
spares cost 8,037 um2 of standard-cell area and 0.066 mW at the workload
against release 1.2. The clock tree had to change twice on the way, because
the spares moved the placement enough to break the tree's skew and slew
bounds.

Every figure below comes from a routed build at THREADS=8, with sign-off's
extraction unless the flow's own extraction is named. Trial runs sp1 to sp9
were built in their own folders from the working tree, and sign-off's
placement, parasitics, clocks, slack, power and electrical checks ran on sp1
and sp9 to sp11 with ``--only``. Run rc13 is ``make signoff`` with ``--record``
on commit 5fd4c34, and run record-1.3 the same on commit 8c55a75, whose
layout the release run rebuilds. The release column comes from run record-1.3,
the tree's figures from ``make check-clocks`` and the power split from ``make
power-groups`` in that run.

Cost against release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - record-1.3
   * - Standard-cell area (um2)
     - 595,200
     - 603,237
   * - Spare area (um2)
     - -
     - 8,446
   * - Power at the workload (mW)
     - 92.73
     - 92.792
   * - Spare cells' power (mW)
     - -
     - 0.064
   * - Core clock tree and gates (mW)
     - 7.73
     - 7.73
   * - Setup slack at ss_100C_1v60 (ns)
     - +0.176
     - +0.148
   * - Hold slack at ff_n40C_1v95 (ns)
     - +0.103
     - +0.097
   * - Core tree cells, spares apart
     - 662
     - 675
   * - Insertion delay at the deepest register (ns)
     - 3.665
     - 3.724
   * - Skew within one tree, core_clk (ns)
     - 0.535
     - 0.567

The spares draw almost nothing themselves: all of their 0.064 mW is the
clock pins of the 30 spare gates, whose enables are tied low, and the spare
flops and the gates' outputs do not toggle. The core tree and gates draw
7.73 mW, as in release 1.2, after the changes that the next section tells.
The area grew by less than the spares' 8,446 um2, since the rest of the
build came out 409 um2 smaller, within the spread between builds. The power
goal of 93.0 mW is met by 0.21 mW and the area goal of 607,000 um2 by 3,763
um2.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - sp1
     - First spare stage: 30 groups with ``nand2_2`` and ``nor2_2``, spare
       gates split with the others into the band leaves
     - 8,896 um2 of spares; 605,620 um2 and 92.794 mW in sign-off, so only
       1,380 um2 under the 607,000 um2 ceiling; skew within one tree 0.709 ns
       against 0.64, insertion 3.757 ns
   * - sp2
     - ``nand2_1`` and ``nor2_1`` in each group, 450 um2 less
     - Skew 0.928 ns on the flow's extraction: the free registers spread from
       3.01 to 3.94 ns, because pads were sized by their count of leaves
   * - sp3
     - Pads and leaves sized toward the median free register at the tree
       stage, on the placement estimate
     - Failed: the leaves' means spread over 1.10 ns after routing, since
       the estimate reads the long pad nets light. Dropped.
   * - sp4
     - Spares held as FIRM after placement, so that later legalization would
       not spread the groups
     - Failed: the tree stage stopped on an SRAM clock pin 0.342 ns from its
       capture registers, against 0.3. Dropped; the groups stay within
       58 um.
   * - sp5
     - Sizing of pads and free leaves moved to the routed repairs, on the
       flow's extraction
     - Skew 0.726 ns on the flow's extraction
   * - sp6
     - A ``clkbuf_2`` ahead of each leaf still 0.25 ns early
     - Skew 0.558 ns on the flow's extraction, 673 tree cells; committed as
       5fd4c34 and signed off as run rc13
   * - rc13
     - Sign-off with ``--record`` on sp6's layout
     - SIGNOFF FAIL: 93.313 mW against 93.0, the band leaves' inputs at
       1.041 ns against 1.0, and one register pin at 208 ps at tt_025C_1v80
       against 150 ps. The sizing had given lone registers ``clkbuf_16``
       leaves to slow them (core tree 7.24 mW against 6.70 in sp1), and a
       ``clkbuf_1`` leaf to two pins 41 um apart. The correlation passed.
   * - sp7
     - Spare gates hung on the nearest band leaf after the bands were split;
       sizes held within the slew aim
     - The band leaves' inputs still read 1.042 ns on the flow's extraction:
       the lane band's two nodes each drive eight band leaves over 1,000 um
   * - sp8
     - The lane band's tap drives four nodes of four band leaves
     - Band leaves' inputs at most 0.48 ns, but the lane band now 0.45 ns
       ahead of the south band and skew 0.730 ns, with 684 tree cells
   * - sp9
     - One delay buffer ahead of the south band's tap, not two; sizes tried
       only toward the median
     - Bands at 2.30 and 2.36 ns, skew 0.580 ns and 675 tree cells on the
       flow's extraction; in sign-off 93.037 mW, still over 93.0, with the
       core tree at 6.98 mW against 6.70 in sp1 (131 free leaves against 114,
       42 pads against 39)
   * - sp10
     - Each pad and leaf near the median taken a size down where it stays
       near it
     - 92.993 mW in sign-off, 7 uW under the goal
   * - sp11
     - Leaves no longer held at or above the tree stage's size, only within
       the slew aim of 0.23 ns at ss_100C_1v60
     - 92.792 mW and 603,240 um2 in sign-off, setup +0.148 ns, hold
       +0.097 ns, electrical and clock checks passed, correlation at most
       0.622 ns; clkbuf_16 leaves fell from 38 to 19. Committed as 7fa9aa9.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
440124f rebuilt the layout of run record-1.3, figure for figure, and ended
as follows (run release-1.3, 52 minutes)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=6.0324e+05 ... power_mw=92.792 period_ns=12.8
             setup_slack_ns=0.14849 hold_slack_ns=0.096657 ...
    SIGNOFF PASS eliasite_srch: 31 passed; not applicable: frozen, levels, faults
    correlation: largest difference 0.622 ns, mean 0.176 ns, mean estimate minus sign-off -0.017 ns
    clocks: core_clk skew within one tree        0.567ns       0.640 ns  pass (tree from core_clk)
    clocks: core_clk insertion delay             3.724ns       4.000 ns  pass
    clocks: core_clk tree cells                      675            684  pass
    check_floorplan: 41588 logic cells, the farthest _42324_ 243.6 um from spare_g23 (at most 250.0)
    signoff: signed off, and every own check passed

The correlation of the routed estimate is recorded in runs/route_correlation.rst.
