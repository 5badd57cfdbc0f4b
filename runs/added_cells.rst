Cells added after synthesis
===========================

Synthesis gives 41,664 cells, and the routed block held 50,710 (+21.7%),
taps and fillers aside. ``make added-cells`` counts the cells that each
stage adds or removes, by the name and master that the step gives them, and
writes the table to ``build/flow/reports/added_cells.txt``. The 41,531 taps
and the fillers are counted apart, as sign-off does. Every run here used
THREADS=4.

Breakdown
---------

The table gives the cells added (or removed, with a minus sign) from
synthesis to the routed block. Run ``base`` is commit efe6e05, whose flow
is that of 3b67e6d. Run ``leaf`` is commit e00dbdb.

.. list-table::
   :header-rows: 1

   * - Origin
     - Stage
     - base
     - leaf
   * - Port buffers
     - placement
     - 216
     - 216
   * - Placer's own repair
     - global placement
     - 5,217
     - 5,217
   * - Synthesis buffers dropped by the placer
     - global placement
     - -201
     - -201
   * - Design repair (slew, load)
     - placement to route
     - 361
     - 385
   * - Clock tree
     - clock tree
     - 1,396
     - 1,396
   * - Setup repair
     - routed rounds
     - 1,294
     - 1,514
   * - Hold buffers
     - clock tree to route
     - 331
     - 38
   * - Antenna repair
     - global and detailed route
     - 384
     - 381
   * - Ties
     - placement and global route
     - 48
     - 48
   * - Added in all
     -
     - 9,046
     - 8,994
   * - Routed cells
     -
     - 50,710
     - 50,658

Slack at the route stage and at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - leaf
   * - Route stage, setup WNS at ss_100C_1v60
     - +0.032 ns
     - +0.047 ns
   * - Route stage, hold WNS at ff_n40C_1v95
     - +0.104 ns
     - +0.067 ns
   * - Sign-off, setup slack
     - +0.180 ns (run clocks, commit 0e06eed, not rerun)
     - +0.219 ns
   * - Sign-off, hold slack
     - +0.102 ns (run clocks, commit 0e06eed, not rerun)
     - +0.053 ns

Hold buffers
------------

Of the 331 hold buffers in ``base``, 217 drove a scan input (SCD), and 295
were put in at global route and on the routed wires, where only three ends
missed the hold margin. The rest padded ends that met it, after this message
from the routed repair::

    [INFO RSZ-9495] 261 endpoints meet hold too narrowly for coupling and variation.
    They are padded for up to 0.6 % of the area

Sign-off times no coupling, and the flow's own margins (0.1 ns at global
route, 0.05 ns on routed wires) stay as they were. Repair now pads only the
ends that miss the margin, which left 38 hold buffers.

The chains are stitched at placement, before the tree exists, and changed
clock leaf 6,013 times. The route stage now restitches each chain (same
flops, same chain) by clock net, the nets in the order of their flops along
the old chain and the flops of one net nearest first. The chains then change
leaf 1,104 times, for 216 mm of scan wire against 196 mm. The restitch runs
before global routing, since the clock tree stage belongs to another change.
Sourced in the clock tree stage ahead of its repairs, it would also spare
that stage's shift-path hold buffers (one in ``base``).

Setup repair on routed wires
----------------------------

In ``base`` the second routed round started at -0.452 ns and sized 13
cells to reach +0.006 ns, with five ends short of the 0.05 ns aim. The
buffering step then took 1,294 buffers over 868 nets, most on paths that
met::

       1c |       0 |      13 |        0 | ... |    0.006 |       -0.1 |      5
       4b |       0 |    1651 |     1294 | ... |    0.056 |        0.0 |      0

A routed round now sizes cells on the failing paths alone (``-few_cells``),
and repairs broadly only after a round that left setup failing. In ``leaf``
the first round could not close -0.511 ns this way, so the second round
repaired broadly and inserted 1,517 buffers. The cause is the drop from the
global-route estimate (+0.370 ns after repair) to extracted slack
(-0.511 ns), so the count of routed setup buffers follows the estimate's
correlation with extraction more than the repair's options. In ``keep0``
below, the first round closed -0.135 ns with sizing alone.

The placer's own repair
-----------------------

Timing-driven global placement repairs the netlist at 30% overflow and keeps
the result: 5,217 buffers, 724 of them on ``scan_en`` and 607 on the core
reset, and another 3,886 over 2,242 nets. With
``-keep_resize_below_overflow 0`` the placer leaves the netlist alone, and
repair on the final places needs 2,235 buffers, 552 on ``scan_en`` and 313
on the reset. That run (``keep0``, commit e00dbdb with that one option in
``flow/place.tcl``) reached 47,235 routed cells (+13.4%):

.. list-table::
   :header-rows: 1

   * - Figure
     - keep0
   * - Placed cells
     - 44,135
   * - Routed cells
     - 47,235
   * - Hold buffers
     - 32
   * - Route stage, setup and hold WNS
     - +0.049 ns, +0.052 ns
   * - Sign-off, setup and hold slack
     - +0.218 ns, +0.014 ns

It is not committed, because the floorplan check fails it: 68 netlist cells
stand in the macro channels, against the 44 allowed (``base`` has 14). Why
legalization puts them there was not found.

Checks
------

On ``leaf``, ``make check-scan`` shifted every chain at its length and
``make check-floorplan`` passed. The placed netlist of ``leaf`` is that of
``base``, so ``make equiv-place`` was not run again. Sign-off's timing
(``--only timing``) passed all eight of its checks on ``leaf`` and on
``keep0``. The full sign-off was not run on either.

Integration with the new wire values
------------------------------------

On main, with the route stage's new wire values (commit 31e68bb, THREADS=8),
the restitch first stopped on chains that setup repair had routed through an
inverter pair, a ``bufbuf_8`` and, in ``keep0``, a ``bufinv_8``. It now
follows every buffer, delay cell and inverter kind, and drops any that the
new order leaves without loads. The count at THREADS=4 on that commit gave
50,628 routed cells (+21.5%): 5,468 from the placer's repair, 1,559 clock
tree, 1,146 setup repair, 48 hold buffers.

``keep0`` was tried again on commit 31e68bb at THREADS=8. It routed 49,413
cells (+18.6%), because setup repair then added 3,215 cells where the placer
no longer did, and the floorplan check failed it with 80 netlist cells in the
macro channels against 44 allowed. It stays out.
