Power and area recovery, release 1.2
====================================

Release 1.2 builds the block from sources that hold the SINR floor, with a
core clock tree of the block's own design, split clock gates and repairs held
to the paths that fail. The tree reaches the deepest register in 3.665 ns
with 662 tree cells, against 4.91 ns and 1,369 cells in release 1.1, and
passes the 4.0 ns and 684-cell bounds. The workload's power fell by 2.2 mW
and the standard-cell area by 8,000 um2 from release 1.1, but both stay over
the goals of 91.5 mW and 585,000 um2, which are listed as open.

Every figure below comes from a routed build, with sign-off's extraction.
Power and area come from sign-off's power and placement checks run with
``--only``, the tree's figures from ``make check-clocks`` on sign-off's
ss_100C_1v60 parasitics, and power by group from ``make power-groups``.
Trial runs t5 to x4 ran at THREADS=4 on the working tree named in the table
of runs, and the release build at THREADS=8, so trial figures compare with
each other but move by a few tenths of a milliwatt against the release.

Baseline
--------

Release 1.1 is the released 1.1 layout (run release-1.1). Run base is the
folded sources through the 1.1 flow at THREADS=8, the starting point of the
work. Both trees come from the tree builder.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - base
     - release-1.2
   * - Power at the workload (mW)
     - 94.95
     - 94.67
     - 92.73
   * - Core clock tree, gates (mW)
     - 9.62, 0.45
     - 9.43, 0.45
     - 6.73, 0.99
   * - Registers, other logic (mW)
     - 9.42, 5.48
     - 9.45, 5.37
     - 9.48, 5.55
   * - Standard-cell area (um2)
     - 603,209
     - 607,742
     - 595,200
   * - Core tree cells, gates
     - 1,369, 178
     - 1,583, 178
     - 662, 311
   * - Levels, most and mean
     - 15, 14.1
     - 15, 14.0
     - 9, 6.8
   * - Insertion delay, deepest core register at ss (ns)
     - 4.909
     - 5.450
     - 3.665
   * - Spread over all core registers at ss (ns)
     - 0.636
     - not run
     - 0.550
   * - Setup slack at ss, hold slack at ff (ns)
     - +0.154, +0.037
     - +0.313, +0.071
     - +0.176, +0.103

The 1.1 tree spent its power in 1,437 buffers, 660 of them clkbuf_16 at
leaves of about eight pins. Its depth came from padding every branch to the
trees of the widest gates (the finger record's 80 registers over 1,385 um
and the delay line's 448 over 1,256 um).

Added cells by origin
---------------------

``make added-cells`` counts the cells that each stage adds, by name. The
1.1-era figures are those of runs/added_cells.rst (commit 31e68bb, at
THREADS=4), the 1.2 figures those of run release-1.2.

.. list-table::
   :header-rows: 1

   * - Origin
     - 1.1 era
     - release-1.2
   * - Port buffers
     - 216
     - 216
   * - Placer's own repair
     - 5,468
     - 6,106
   * - Design repair (slew, load)
     - 385
     - 1,065
   * - Clock tree buffers, the tree builder's or the plan's
     - 1,559
     - 703
   * - Clock gate clones
     - 0
     - 133
   * - Setup repair buffers
     - 1,146
     - 0
   * - Hold buffers
     - 48
     - 27
   * - Antenna repair
     - 381
     - 366
   * - Routed cells over synthesis
     - +21.5%
     - +20.1%

Setup repair now sizes cells on the failing paths and adds no buffers. The
routed rounds' slew repair, held 20% under the limit, took most of the
design repair's 1,065 buffers.

Accepted changes
----------------

The gate split alone, on the tree builder's tree (build of commit 74fa9ae),
cut the tree from 1,581 to 1,127 buffers but not its depth: 15 levels and
4.73 ns by the tree stage's estimate, since the tree builder still padded
every branch.

The designed tree puts every register at the same depth: root, tap, band
leaf, gate or pad, leaf. Its first routed build (run t5) reached 4.44 ns
with 758 tree cells, but its leaves of up to 24 pins over 250 um read 276
ps at tt, 3,740 pins over sign-off's 150 ps. Extracted slews per leaf set
the leaf sizes: a clkbuf_8 with 9 to 16 pins over 60 to 120 um read 0.31 to
0.34 ns at ss, a clkbuf_16 with up to 24 pins within 100 um at most 0.21 ns.
Leaves of 24 pins within 80 um over the registers as placed took 1,287 cells
at the tree stage (trial t9, not routed), so the tree now draws each gate's
registers 60% of the way toward their centroid before cutting leaves (run
t12: 137 ps, passing).

Run t15 held the repair after the tree to the failing paths, which resized
9 cells there instead of the 7,256 of trial t13, and read 595,516 um2 and
92.32 mW. The
inverting taps and band leaves of run t25 took 0.4 ns off the deepest
register (4.23 to 3.81 ns) against run t24, and run x4 sized the leaves by
count and span and gave pads eight leaves, which brought the tree to 640
cells. A clkbuf_4 leaf of six pins over 110 um read 185 ps at tt in that
run, so the release build holds clkbuf_4 leaves to 50 um and clkbuf_8 leaves
to 100 um.

At THREADS=8 that tree (run r12) read 3.87 ns and 666 cells, but the
project's clock check found the free registers, whose root is the pin,
spread over 1.12 ns against its 0.64 ns. The lane band's nodes drive eight
band leaves over 1,400 um each, and the south band's tap drove its eight
band leaves itself, so the south band arrived 0.5 ns early, and a pad of one
leaf was 0.6 ns faster than one of eight. The release build gives the south
band a level of nodes and two buffers ahead of its tap, sizes each pad by its
leaves, and takes an SRAM clock pin that trails its capture registers off its
leaf. The free registers then spread over 0.54 ns and every core register
over 0.55 ns, below the 1.1 tree's 0.64 ns.

The first clean sign-off of that layout (run rc1, commit 04e8e9d) failed on
one net whose slew sign-off read at 1.006 ns against the SDC's 1.0 ns, where
the routed repair had aimed 10% under the limit by the flow's own
extraction. The routed rounds now aim 20% under it, which added 194 cells
and 990 um2, and run release-1.2 passed the electrical check.

The routed estimate's correlation failed in both runs: 5 of the 500 worst
endpoints differ from sign-off by more than 0.64 ns, at most 0.713 ns, on
two solver multipliers' result and partial registers, with a mean difference
of -0.007 ns. The wire model of the estimate was chosen on the 1.1 tree's
layouts and was not fitted again. It is listed in ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Tree cells
     - Power (mW)
     - Area (um2)
   * - t5
     - designed tree, no register pull
     - 4.44
     - 758
     - not run
     - not run
   * - t12
     - registers drawn to their gates, leaves of 24 pins in 100 um
     - 4.11
     - 894
     - not run
     - 608,162
   * - t15
     - repair after the tree on failing paths alone
     - 4.21
     - 733
     - 92.32
     - 595,516
   * - t28
     - inverting taps and band leaves, lane band in two nodes of eight
     - 3.84
     - 654
     - 92.58
     - 596,156
   * - x4
     - gates sized for their leaves, leaves of 28 pins in 120 um, pads of 8
     - 3.87
     - 640
     - 92.35
     - 595,059
   * - r12
     - x4 with the leaves held to their spans, THREADS=8
     - 3.87
     - 666
     - 92.69
     - 594,559
   * - r12d
     - r12 with the bands balanced and the pads sized
     - 3.68
     - 662
     - 92.72
     - 594,211
   * - release-1.2
     - r12d with routed slew held 20% under the limit
     - 3.665
     - 662
     - 92.73
     - 595,200

Attempts that failed
--------------------

* Wide trunk nets (twice the width and spacing on the trunk and band nets,
  run t20) left the deepest register at 4.39 ns and broke the slew limit on
  one leaf.
* Clock nets on met1 to met4 instead of met3 and met4 (run t11) left the
  leaves' extracted slews unchanged.
* Two lane taps driven from the root (runs t26 and t27) reached 4.09 and
  3.96 ns, no better than one tap with two nodes.
* Registers placed by clock (the placer's clock pricing, trial t10) left
  1,346 tree cells, as many as without it.
* Removing the placer's kept buffers after global placement and repairing
  at the final places (runs t29 and x3) saved 3,600 um2 and 1,300 cells in
  t29 but raised the power by 0.13 mW, because the free registers spread and
  took more leaves. In x3 the setup slack after the tree fell to -0.99 ns and
  the routed area rose to 599,512 um2.
* Keeping only the placer's later repair pass (run t17) cut its area from
  34,284 to 29,085 um2 at placement, but the routed area rose to 605,566
  um2. Giving slack for area in placement (run t14) left the area within
  0.1% of run t15.
* Power recovery at global route with a 0.4 ns setup margin (run t30)
  resized nothing that sign-off saw: 92.58 mW and 595,786 um2.
* Gates sized sdlclkp_1 for one leaf (run t31) drew repair buffers behind
  241 of them: 907 tree cells, 611,788 um2 and 92.82 mW.
* A placement density of 0.70 (run x2) read 92.43 mW and 596,881 um2.

Where the power goes
--------------------

Against release 1.1 the core tree and gates gave about 2.3 mW, and the rest
moved by under 0.1 mW. The registers' own clock pins draw 9.50 mW, which no
tree changes, and the 9,305 flops and 311 gates stay. The free registers'
leaves and pads, which toggle every cycle, drew about 2.2 mW of the tree's
6.5 mW in run t28. The goals need another 1.2 mW and 10,200 um2, about the
whole of the placer's kept buffers (34,000 um2 at placement), whose removal
the routed repairs undid. Both goals are listed as open in ``tb/pending``.

What was not checked
--------------------

The trial runs were not signed off in full. Their power was run on t15,
t27 to t31, x1 to x4 and r12 only. Release 1.2's full sign-off is in the
table of runs.
