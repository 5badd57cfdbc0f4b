Eliasite-SRCH integration notes
===============================

These notes are for the chip team that places ``eliasite_srch`` beside the
front end and the rake block. The ports and registers are given in the
Eliasite-SRCH interface page, and the plan gives the clocks, the floorplan
and the timing budgets.

Hand-off views
--------------

``make final`` builds the layout, ``make views`` writes the hand-off views
from it, and ``make signoff`` runs the sign-off. The LEF abstract and the
Liberty views of the signed-off layout are also committed under ``views/``
(``make views-release`` copies them there), and sign-off confirms that they
match the rebuilt ones. The GDS, netlist, SPEF and SDC copies are built, not
committed. ``make check-views`` compares the abstract with the routed layout
and the Liberty views' setup, hold and clock-to-output with sign-off's timing
of the same port paths (runs/views.rst).

.. list-table::
   :header-rows: 1

   * - View
     - Built file
   * - GDS
     - ``build/flow/final.gds``
   * - LEF abstract
     - ``build/flow/views/eliasite_srch.lef``
   * - Netlist
     - ``build/flow/views/eliasite_srch.v``
   * - Liberty, one for each corner
     - ``build/flow/views/eliasite_srch_CORNER.lib`` for ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
   * - SPEF, one for each corner
     - ``build/flow/views/eliasite_srch_CORNER.spef``
   * - SDC by mode
     - ``build/flow/views/eliasite_srch_func.sdc`` and ``_shift.sdc``

Each Liberty view is written in a session that loads only its own corner,
because a view written with several corners loaded takes the slow corner's
clock-to-output. The Liberty views hold the functional mode only. They are
timed without the SDC's input driving cells, because the timing model would
count the clock port's driver into every arc and show a better hold than the
block has. Give the block's ports the drivers of your own level.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide as high with its long side to the
south. Every signal pin lies on the south edge, in three groups from west to
east, each under the logic that it serves.

.. list-table::
   :header-rows: 1

   * - Span of the south edge
     - Pins, west to east
   * - 4% to 30%
     - ``fe_rst_n``, ``fe_clk``, ``fe_valid``, ``fe_data[0]`` to
       ``fe_data[31]``, ``scan_in[9]``, ``scan_out[9]``
   * - 36% to 66%
     - ``fgr_valid``, ``fgr_ready``, ``fgr_data[0]`` to ``fgr_data[39]``,
       ``core_rst_n``, ``core_clk``, ``fgr_data[40]`` to ``fgr_data[79]``,
       ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - 70% to 96%
     - the APB ports and clock, ``apb_presetn``, ``scan_in[8]``,
       ``scan_out[8]``

``flow/pin_order.cfg`` holds the exact order. Pins are on met2.

Power
-----

The block's only supply pins are its met4/met5 core ring (VDD and VSS). The
grid inside is met4 vertical and met5 horizontal straps over met1 rails, and
the met5 straps cross the SRAMs. Connect the chip grid to the ring on met5.
Signals use met1 to met4, so met5 above the block is free for the chip's
straps apart from the ring. The static drop inside the block was 0.64% at the
workload's power (first full sign-off), which leaves most of the
specification's 3% to the chip grid above it.

Clocks and resets
-----------------

The three clocks are asynchronous. Drive each reset asynchronously; each
domain releases its own reset through two flops. Keep ``scan_en`` and
``test_mode`` at 0 in functional use. Port budgets count from the mean clock
arrival at the block's registers, so the chip's clock tree must deliver
``core_clk`` at the rake block's registers with that arrival in mind; the
core clock's mean insertion delay inside the block is about 4.4 ns at
ss_100C_1v60 (run clocks).

A reset clears only its own domain. The other domains learn of it through
a synchronized notice and its echo, so both clocks of a pair must run for
the block to come out of a reset completely. While the core clock stops,
an APB reset keeps ``apb_pready`` low, and a front-end reset keeps the FIFO
from taking samples.

Scan
----

Ten chains, each in one clock domain, go from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 7 on ``core_clk`` with 1,107 flops each, chain 8
on ``apb_pclk`` with 100 and chain 9 on ``fe_clk`` with 333 (layout of run
clocks). Shift at 25 MHz on all three clocks with ``scan_en`` and
``test_mode`` at 1.
