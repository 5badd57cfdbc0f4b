Eliasite-SRCH integration notes
===============================

``eliasite_srch`` is the path searcher of the modem, one flat sky130hd block
with seven SRAM macros. You place it as a hard block between the front end,
which sends it samples on ``fe_clk``, and the rake block, which takes its
finger records on ``core_clk``. Software reaches its registers over APB on
``apb_pclk``. The ports and registers are described in the Eliasite-SRCH
interface page, and the clocks, modes and floorplan in the Eliasite-SRCH plan.

The figures on this page come from the closing run (``make signoff
THREADS=8`` on commit 1261985) unless another run is named. Positions are in
um from the origin of the block.

Outline and origin
------------------

The block is a rectangle of 2,857.98 x 1,803.36 um (5.154 mm2), 1.58 times
as wide as high. Its origin is the south-west corner of the outline, and the
abstract is a ``CLASS BLOCK`` macro with its ``FOREIGN`` origin at (0, 0).

The core lies from (20.24, 21.76) to (2,837.74, 1,781.60) um, which makes it
2,817.50 x 1,759.84 um. It was fixed at RTL freeze, so that the cells and
macros of the frozen netlist (2,280,505 um2) fill 46% of it at 1.6 times as wide
as high. The outline adds 20.24 um (44 sites) to the east and west and
21.76 um (8 rows) to the north and south for the supply ring.

Every signal pin is on the south edge, so place the block with that edge
facing the front end, the rake block and the APB bridge. The pin centres lie
at 0.23 um plus a multiple of 0.46 um from the origin, on the met2 tracks.
An origin whose x is a multiple of 0.46 um keeps them on your own met2
tracks.

Pins
----

Every signal pin is a met2 shape of 0.28 x 1.0 um at the south edge, from
y = 0 to 1 um. The pins form three groups, each under the logic that it
serves. The front end spans 4% to 30% of the core width, the finger records
and test controls 36% to 66%, and APB 70% to 96%. Within a group the pins
are spread evenly and each is moved to the nearest met2 track, which is why
the pitch takes two values. The table gives the pin centres of the committed
abstract from west to east. The floorplan places them from the block's pin
order file (``pin_order.cfg``), which holds the order and the spans.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Direction
     - Centre x (um)
   * - ``fe_rst_n``, ``fe_clk``, ``fe_valid``
     - in
     - 133.17, 153.41, 173.65
   * - ``fe_data[0]`` to ``fe_data[31]``
     - in
     - 193.89 to 825.01, pitch 20.24 or 20.70
   * - ``scan_in[9]``, ``scan_out[9]``
     - in, out
     - 845.25, 865.49
   * - ``fgr_valid``, ``fgr_ready``
     - out, in
     - 1,034.77, 1,043.05
   * - ``fgr_data[0]`` to ``fgr_data[39]``
     - out
     - 1,051.33 to 1,377.47, pitch 8.28 or 8.74
   * - ``core_rst_n``, ``core_clk``
     - in
     - 1,386.21, 1,394.49
   * - ``fgr_data[40]`` to ``fgr_data[79]``
     - out
     - 1,402.77 to 1,729.37, pitch 8.28 or 8.74
   * - ``scan_en``, ``test_mode``
     - in
     - 1,737.65, 1,745.93
   * - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 1,754.21 to 1,812.63, pitch 8.28 or 8.74
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 1,821.37 to 1,879.79, pitch 8.28 or 8.74
   * - ``apb_presetn``, ``apb_pclk``
     - in
     - 1,992.49, 2,001.23
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 2,009.51, 2,018.25, 2,026.53
   * - ``apb_paddr[0]`` to ``apb_paddr[13]``
     - in
     - 2,035.27 to 2,145.67, pitch 8.28 or 8.74
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - in
     - 2,154.41 to 2,418.45, pitch 8.28 or 8.74
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - out
     - 2,426.73 to 2,690.77, pitch 8.28 or 8.74
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 2,699.51, 2,707.79
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 2,716.53, 2,724.81

Supply and blockages
--------------------

The block's only supply pins are ``VDD`` and ``VSS``. Each is a ring of four
shapes 5 um wide around the core, on met5 along the south and north sides and
on met4 along the west and east sides, with ``VDD`` outside. The met5 sides
run the full width of their ring and the met4 sides its full height.

.. list-table::
   :header-rows: 1

   * - Net
     - met5 sides, y (um)
     - met4 sides, x (um)
   * - ``VDD``
     - 7.76 to 12.76 and 1,790.60 to 1,795.60
     - 6.24 to 11.24 and 2,846.74 to 2,851.74
   * - ``VSS``
     - 14.76 to 19.76 and 1,783.60 to 1,788.60
     - 13.24 to 18.24 and 2,839.74 to 2,844.74

Inside the ring, met1 rails are joined to vertical met4 straps, 1.6 um wide at
a 27.14 um pitch, and those to horizontal met5 straps, 1.6 um wide at a
27.2 um pitch. The 129 met5 straps alternate between ``VSS`` and ``VDD`` every
13.6 um from y = 35.36 um to 1,776.16 um. They run from ring to ring across
the whole core, SRAMs included, and feed the SRAMs' met4 supply stripes.
Signals route on met1 to met4.

The abstract obstructs li1, met1 to met5, nwell and pwell over the whole
outline, and on met5 it must, because of these straps. Place no met5 and route nothing over the block. Bring your
grid to the ring instead and join it at the ring pins, on met5 along the
north and south sides and on met4 along the east and west sides.

IR drop
~~~~~~~

Sign-off feeds the block at the met5 sides of the ring and finds the static
drop inside it at the workload's power, at tt_025C_1v80 in the functional
mode. In the closing run the drop was 0.66%
(11.8 mV) at 94.9 mW. That leaves 2.34% of the specification's 3% for your
grid up to the ring. The SRAMs count in that power at the specification's
6 mW each plus their typical view, so both figures are estimates.

Clocks
------

The three clocks are asynchronous to each other. The port budgets count from
each clock's mean arrival at the block's registers, measured midway between
early and late from the clock edge at the input of the
``sky130_fd_sc_hd__buf_2`` that drives the clock pin. Each port is timed
against the register whose arrival is nearest that mean. Your clock tree must
deliver each clock to the registers on your side of the ports at the same
arrival, from the same source.

.. list-table:: Mean clock arrival at the registers (ns), run release-1.3
   :header-rows: 1

   * - Clock
     - Registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 8,872
     - 3.043
     - 1.694
     - 1.126
   * - ``fe_clk``
     - 333
     - 1.625
     - 0.882
     - 0.587
   * - ``apb_pclk``
     - 100
     - 1.314
     - 0.719
     - 0.481

Release 1.2 built the core clock's tree from the block's own plan, and its
mean arrival at ss_100C_1v60 fell from 4.406 ns in release 1.1 to 3.194 ns.
Release 1.3 gives the lane band four nodes and the south band one delay
buffer, and the mean arrival falls again, to 3.043 ns. A top balanced to an
earlier release's arrivals must be balanced again.

The shift mode has the same arrivals.

Port budgets
------------

A budget is the share of the period that your side of a port may use,
counted from the clock's mean arrival. For an input it is the latest time
after the edge at which your logic may change the pin. For an output it is
the time that your logic needs before the next edge. Every minimum is 0, which
means that an input must hold until the edge and that an output changes only
after it. Sign-off drives every input with ``sky130_fd_sc_hd__buf_2`` and loads
every output with 20 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Share
   * - func
     - ``fe_valid``, ``fe_data``
     - ``fe_clk``
     - 14.6
     -
     - 45%
   * - func
     - ``fgr_ready`` in, ``fgr_valid`` and ``fgr_data`` out
     - ``core_clk``
     - 5.1
     - 5.1
     - 40%
   * - func
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` in, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
       out
     - ``apb_pclk``
     - 11.0
     - 11.0
     - 55%
   * - func
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - 5.1
     - 5.1
     - 40%
   * - func
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - 8.0
     - 8.0
     - 40%
   * - func
     - ``scan_in[9]``, ``scan_out[9]``
     - ``fe_clk``
     - 13.0
     - 13.0
     - 40%
   * - shift
     - front-end ports, ``scan_in[9]``, ``scan_out[9]``
     - ``fe_clk``
     - 16.0
     - 16.0
     - 40% of 40 ns
   * - shift
     - finger-record ports, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
       ``[7]``
     - ``core_clk``
     - 16.0
     - 16.0
     - 40% of 40 ns
   * - shift
     - APB ports, ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - 16.0
     - 16.0
     - 40% of 40 ns

In the functional mode ``scan_en`` keeps the scan ports off the functional
paths, and they are budgeted only so that no endpoint is left open.
The constraints hold ``scan_en`` and ``test_mode`` at 0 in the functional mode
and at 1 in the shift mode, so a change of either is not timed. The reset pins have no budget. Each is
bounded to 12.8 ns, one core period, up to its reset synchronizer in the
functional mode and up to every register in the shift mode, and has no hold
check.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``fe_rst_n`` and
``apb_presetn``). You can assert and release each one at any time, with no
relation to any clock. The block asserts it at once and releases it through
two flops of the domain's own clock. A reset clears only its own domain. The
other domains learn of it through a synchronized notice and its echo, so
both clocks of a pair must run for the block to come out of a reset
completely. While the core clock stops, an APB reset keeps an access that
starts after it waiting for ``apb_pready``, and a front-end reset keeps the
sample FIFO from taking samples. The rule of 32 edges after ``fe_rst_n``
rises holds only with ``core_clk`` running from the assertion of
``fe_rst_n`` to the 33rd ``fe_clk`` edge after its release. Keep it running
then, or the first sample taken comes later and the simulation's
release-count assertion fails.

The ports follow these rules around a reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Ports
   * - ``fe_rst_n`` or ``core_rst_n`` low
     - Samples are dropped
   * - ``core_rst_n`` low
     - ``fgr_valid`` is low
   * - ``fe_rst_n`` rises
     - The samples at exactly the first 32 rising edges of ``fe_clk`` are
       dropped, with ``core_clk`` running. Where the release falls within the
       recovery or removal time of an edge, the sample at the 33rd edge can
       be dropped or taken
   * - ``core_rst_n`` rises
     - The samples at up to the first 16 rising edges of ``fe_clk`` can be
       dropped. An APB access that starts within 12 ``apb_pclk`` cycles can
       be refused with ``apb_pslverr``, with no effect
   * - ``apb_presetn`` rises while the core is out of reset
     - An access whose access phase was held through the reset is refused
       with ``apb_pslverr`` and read data 0 by the fifth rising edge of
       ``apb_pclk`` and not carried out. It may have taken effect once before
       the reset. An access that starts after the release waits until the
       core has seen the reset's notice and completes by the 30th rising edge
       of ``apb_pclk``
   * - ``apb_presetn`` rises while ``core_rst_n`` is low
     - Every access is refused with ``apb_pslverr`` and no effect until the
       core leaves reset, and each completes within 400 rising edges of
       ``apb_pclk``

A start-up order that meets these rules is as follows:

#. Start all three clocks with the three resets low.
#. Release ``core_rst_n`` and ``apb_presetn``.
#. Start the first APB access at least 12 ``apb_pclk`` cycles after
   ``core_rst_n`` rises.
#. Write ``FRAME_POS`` with the frame position of the first sample to be
   taken while ``fe_rst_n`` is still low.
#. Release ``fe_rst_n``. The first valid sample from the 33rd rising edge of
   ``fe_clk`` on is taken with that position. If you cannot keep the release
   clear of ``fe_clk`` edges, hold ``fe_valid`` low at the 33rd edge.

What a reset does to a search in progress and to the registers is given in
the interface page, section "Resets".

Scan
----

Ten scan chains, each in one clock domain, run from ``scan_in[i]`` to
``scan_out[i]``. They are stitched after placement, so the RTL ties
``scan_out`` low and only the netlist of the layout holds the chains. The table
gives the chains of the routed layout of release 1.3, 9,305 flops in all. The
spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 7
     - ``core_clk``
     - 1,109
   * - 8
     - ``apb_pclk``
     - 100
   * - 9
     - ``fe_clk``
     - 333

To shift, run all three clocks at 25 MHz (40 ns) with ``scan_en`` and
``test_mode`` at 1, and hold the three resets high. ``test_mode`` bypasses the
reset synchronizers, so a low reset pin clears its domain's flops at once. The
clock gates take ``scan_en`` on their test enable and pass the clock while
shifting. Keep ``scan_en`` and ``test_mode`` at 0 in functional use.

Spare cells and metal-only changes
----------------------------------

From release 1.3 on, the block carries 30 groups of spare cells, so that a
fix or a small feature after tapeout needs new metal masks only. The groups
stand on a grid over the south band, the lane band, the east column and the
north-east corner, out of the macro channels, and every logic cell has a group
within 250 um. The Eliasite-SRCH plan ("Spare cells") derives the grid and the
mix. Each group holds 31 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
     - Inputs
   * - 4 ``sdfrtp_1``
     - ``spare_gNN_ff0`` to ``ff3``
     - ``D``, ``SCD``, ``SCE`` tied low, ``RESET_B`` tied high, ``CLK`` on the
       group's gate
   * - 1 ``sdlclkp_1``
     - ``spare_gNN_gate0``
     - ``GATE`` and ``SCE`` tied low, ``CLK`` on a band leaf of ``core_clk``
   * - 2 ``buf_4``, 2 ``dlygate4sd3_1``
     - ``buf0``, ``buf1``, ``delay0``, ``delay1``
     - tied low
   * - 3 each of ``inv_2``, ``nand2_1``, ``nor2_1``; 2 each of
       ``a21oi_1``, ``o21ai_1``, ``mux2_1``; 1 ``xor2_1``
     - ``inv0`` to ``xor0``
     - tied low
   * - 4 ``diode_2``
     - ``diode0`` to ``diode3``
     - tied low
   * - 2 ``conb_1``
     - ``tie0``, ``tie1``
     - the group's ties, on nets ``spare_gNN_high0``, ``low0`` and ``low1``

Every other output is open, the gate's output drives only the group's four
flops (net ``spare_gNN_clock``), and no spare is in a scan chain. The table
below lists every spare cell of the release layout with its lower-left
corner, and the release whose change took it. It is generated by ``make
change-spare-table`` from release 1.3.1's changed layout (``make
spare-table`` writes it from release 1.3's layout, without the last column).

.. csv-table:: Spare cells of the release layout
   :file: spare_cells.csv
   :header-rows: 2
   :widths: auto

A metal-only change on this base keeps every cell, fill included, where it
is, and changes signal wiring only: the contacts from local interconnect to
met1 (mcon), met1 to met4, and the vias between them. The diffusion, poly and
local interconnect layers, the wells and implants, met5, via4 and the supply
straps, rails and ring do not change. Sign it off with a ``[frozen]`` table
whose start is the 1.3 routed layout and that keeps ``base_layers``,
``pins``, ``pin_order`` and ``outline``. A change can use, near any point,
the nearest group's 4 flops, 16 gates, 2 buffers and 2 delay cells, and
about 4 more gates from the next group, one grid pitch (at most 352 um)
farther. It enables spare flops by moving the gate's ``GATE`` from the low
tie to its enable, protects a long new net with one of the group's diodes,
and mends hold with the delay cells. The plan gives the rules in full.

Releases
--------

Release 1.1 (commit 6d84ad6) is the 1.0 layout with the SINR floor added as
a change (interface page, "Finger records" and "Registers"). The outline,
every pin, the supply ring and every 1.0 cell are where they were, so a chip
floorplan made for 1.0 takes 1.1 as it is. Software tells the two apart by
``CAP[31:24]``, which reads 1 on 1.1 and 0 on 1.0. A 1.0 block answers an
access to ``SINR_MIN`` (0x038) with ``apb_pslverr``.

Release 1.1's abstract and Liberty views are committed in its own commit,
and ``make signoff`` from a clean checkout of that commit builds them again.
The abstract equals 1.0's. The timing views differ from 1.0's most on
core_clk's minimum clock tree path, which is 0.108 ns shorter at
ss_100C_1v60 because the floor register's gated clock is the tree's
earliest, and by up to 0.055 ns on the ``fgr_data`` clock-to-output arcs at
ss_100C_1v60. Take the 1.1 views for a 1.1 block.

From release 1.2 on, the floor is part of the sources and the layout is
built from them as a whole, with the outline, pins, pin order, supply ring
and macro places of 1.0. Its cells and clock tree are new, so take the views
committed under ``views/`` for a block of that release.

Release 1.3 (commit 440124f) has the function, outline, pins, pin order,
supply ring and macro places of 1.2 and adds the spare groups above. It is
the base that the modem tapes out, and later fixes change its metal only.
Its cells and tree differ from 1.2's, so take the views under ``views/``,
which are 1.3's. The clock arrivals and the scan chains above are those of
release 1.3, and the other figures on this page those of the 1.0 layout
unless a release is named.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 is release 1.3 with new metal masks only: it adds the software
abort of a job that waits for samples (interface page, "Software abort") and
reads revision 2 in ``CAP[31:24]``. Every cell, the fill, the clock tree, the
pins, the outline and the supply stay as in release 1.3, so a chip floorplan
made for 1.3 takes 1.3.1 as it is.

What software sees and does:

* It reads ``CAP[31:24]`` first. On revision 2 it may write ``CMD`` with bit
  1 set to end a job that waits for samples, where the front end has stopped
  without a reset of its own. On revision 1 the bit is ignored, and only a
  core reset ends such a job.
* The abort ends the job as a front-end reset does: ``busy`` falls and
  ``aborted`` is set. The configuration, the counters, the fingers and both
  candidate lists keep their values, so no core reset and no new
  configuration are needed.
* The abort clears ``timing_valid``. Software writes ``FRAME_POS`` once the
  front end sends again, before the next trigger; triggers before that write
  are dropped and counted in ``DROPS``.
* In any other state the bit does nothing and sets no flag: a running search
  ends by itself with ``done``.

Masks. The change draws on mcon, met1, via, met2, via2 and met3, the masks
of the contacts from local interconnect to met1 up to met3. The local
interconnect, the layers below it, via3, met4, via4 and met5 are release
1.3's, as the change's sign-off checks (``[frozen]``, ``layers`` and
``base_layers``).

Spares taken. The change takes 14 of the 930 spare cells, 12 in group 14
and 2 in group 15, which the table above marks with 1.3.1:

.. list-table::
   :header-rows: 1

   * - Group
     - Taken
     - Left
   * - 14
     - 3 ``nor2_1``, 2 ``nand2_1``, 1 ``inv_2``, 2 ``a21oi_1``, 2 ``mux2_1``
       (10 gates), the high output of ``tie1``, ``diode1``
     - 6 gates (``nand0``, ``inv1``, ``inv2``, ``oai0``, ``oai1``,
       ``xor0``), 2
       ``buf_4``, 2 ``dlygate4sd3_1``, the 4 flops with their gate, 3 diodes
   * - 15
     - 1 ``mux2_1``, the high output of ``tie1``
     - 15 gates, 2 ``buf_4``, 2 ``dlygate4sd3_1``, the 4 flops with their
       gate, 4 diodes
   * - the other 28
     - none
     - all 31 cells each

The next change near the registers' decode, ``timing_valid`` and the job
sequencer (around x = 2,050 um, y = 400 um) finds 6 gates in group 14 and
the full mix in group 15 and the other neighbours. Take the views under
``views/1.3.1/`` for a block of release 1.3.1. Their abstract has release
1.3's pins and obstructions, in another order. Their Liberty arcs differ
from 1.3's by at most 0.0020 ns at ss_100C_1v60, 0.0010 ns at tt_025C_1v80
and 0.0005 ns at ff_n40C_1v95, and the minimum period at ss_100C_1v60 is
12.652 ns in both (the views of the change's build from the table committed
with them).

Release 1.3.2
~~~~~~~~~~~~~

Release 1.3.2 is release 1.3.1 with one more change in the same metal masks:
an APB access whose access phase the master holds through an APB reset is
refused with ``apb_pslverr`` and read data 0 and not carried out (interface
page, "Resets"). Release 1.3.1 started such an access again once the core had
seen the reset, so a write held through the reset could take effect twice.
Every cell, the fill, the clock tree's cells, the pins, the outline and the
supply stay as in release 1.3, so a chip floorplan made for 1.3 takes 1.3.2
as it is. ``CAP`` reads revision 2, as on 1.3.1, and software that retries a
refused access needs no change.

The change draws on mcon to met3, as 1.3.1's does, and takes 12 more spare
cells, which the table above marks with 1.3.2:

.. list-table::
   :header-rows: 1

   * - Group
     - Taken by 1.3.2
     - Left
   * - 06
     - 3 flops on an ``apb_pclk`` leaf of the bridge in place of the group's
       gated clock, 2 ``mux2_1``, 1 ``nand2_1``, 1 ``inv_2`` (4 gates), 1
       ``buf_4``, 1 ``dlygate4sd3_1``, 2 diodes
     - 12 gates, 1 ``buf_4``, 1 ``dlygate4sd3_1``, 1 flop with the gate, 2
       diodes
   * - 07
     - 1 ``nand2_1``
     - 15 gates, and the rest of the group
   * - 14 and 15
     - as 1.3.1
     - as 1.3.1

The three flops of group 06 are sinks of the ``apb_pclk`` tree, and group
06's gate keeps one flop. Take the views under ``views/1.3.2/`` for a block
of release 1.3.2.

Hand-off views
--------------

``make final`` builds the layout and its GDS, and ``make views`` writes the
other views from the routed layout. ``make signoff`` runs both and then the
sign-off. The abstract and the Liberty views of the closing layout are
committed under ``views/`` (``make views-release`` copies them there), and
sign-off checks that each rebuild gives the same files. The GDS, netlist,
SPEF and SDC are built, not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
     - Corner
     - Mode
   * - GDS
     - ``make final``
     - ``build/flow/final.gds``
     -
     -
   * - LEF abstract
     - ``make views``
     - ``views/eliasite_srch.lef``, built as
       ``build/flow/views/eliasite_srch.lef``
     -
     -
   * - Netlist, with the scan chains
     - ``make views``
     - ``build/flow/views/eliasite_srch.v``
     -
     -
   * - Liberty
     - ``make views``
     - ``views/eliasite_srch_CORNER.lib``, built under ``build/flow/views/``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - func
   * - SPEF
     - ``make views``
     - ``build/flow/views/eliasite_srch_CORNER.spef``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     -
   * - SDC
     - ``make views``
     - ``build/flow/views/eliasite_srch_func.sdc`` and ``_shift.sdc``
     - every corner
     - func, shift

Each Liberty view is written in a session that loads only its own corner,
because a view written with several corners loaded takes the slow corner's
clock-to-output. The views carry the block's built clock tree and the die's
area. They are timed without the SDC's input driving cells, because the
timing model would count the clock pin's driver into every arc and show a
better hold than the block has, so give the ports the drivers of your own
level. Each corner's SPEF is extracted from the routed layout with the
extractor and rules that sign-off uses, and that corner's Liberty view is
timed on it.

The tables of an output are indexed by the whole load on the pin, and the
pin's capacitance in the view (1.8 to 4.1 fF) is the block's own wire to the
port. Your timer must add it to the load of your net, as OpenSTA does.
Without it, clock-to-output reads up to 0.03 ns early at ss_100C_1v60.

The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off command, which
finds the register nearest each clock's mean arrival. Where that file is not
available, take sign-off's resolved constraints of each mode and corner
(``timing/MODE/CORNER/effective.sdc`` in sign-off's output), which name the
reference register of every port.

``make check-views`` compares the abstract with the routed layout, and the
setup, hold and clock-to-output of the Liberty views with the timing of the
same port paths in sign-off at ss_100C_1v60 and ff_n40C_1v95. It allows a view to be at
most 0.005 ns optimistic.

Timing margin of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives how far the views differ from sign-off's timing of the same
23 port paths, as the view's figure minus sign-off's (run views-fix, see
runs/views.rst). The view's clock-to-output is derated by the SDC's 1.05
late and 0.95 early, as your level derates the block's arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
     - Optimistic side
   * - Setup
     - -0.002 to +0.001
     - -0.000 to +0.000
     - below zero
   * - Hold
     - +0.000 to +0.002
     - -0.000 to +0.001
     - below zero
   * - Clock to output, late
     - +0.002 to +0.008
     - +0.001 to +0.002
     - below zero
   * - Clock to output, early
     - -0.005 to +0.001
     - -0.001 to +0.000
     - above zero

The views read at most 0.002 ns better than sign-off (setup at
ss_100C_1v60), which is the error of reading a table between its index
points. Keep 0.002 ns of margin on the port paths that you budget from them.
On late clock-to-output they are up to 0.008 ns pessimistic.

Estimates
---------

The SRAMs have a typical timing view only. The figures that rest on it are
estimates:

* the block's power and its IR drop, which count each SRAM at the
  specification's 6 mW plus its typical view,
* the timing of every internal path that starts or ends at an SRAM, which
  sign-off derates by 10% in place of 5%, and the Liberty views' minimum
  periods wherever such a path sets them.

No port path passes through an SRAM, because every SRAM input comes from a
register and every output goes straight into one. The port budgets, the
Liberty views' port arcs and the clock arrivals do not rest on the typical
view.
