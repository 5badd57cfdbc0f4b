Eliasite-SRCH flow
==================

The layout of ``eliasite_srch`` is built by a small library of Tcl stages
under ``flow/`` and by the block's own files under ``blocks/eliasite_srch/``.
The stages name no block, instance or size. They read every such fact from
the block's files, so the next block of the modem starts from the same
stages with a folder of its own.

Running the flow
----------------

You build the layout with::

    make final THREADS=4

Make picks the block with ``BLOCK``, whose default is ``eliasite_srch``, and
reads ``blocks/$(BLOCK)/block.mk`` for its top, constraints, RTL and
macros. Each stage reads the previous stage's database from ``build/flow/``
and writes its own database, DEF and netlist there. A stage reruns only
when the content of one of its inputs changes. Results repeat exactly at
one thread count and differ between counts, so you must compare runs at
the same ``THREADS``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
   * - ``kit``
     - ``flow/kit_setup.py``
     - the PDK and the block's macros
     - ``build/kit/kit.tcl``
   * - ``synth``
     - the synthesis script
     - RTL, functional SDC
     - ``build/synth/eliasite_srch.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - netlist
     - ``floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``floorplan.odb``
     - ``pdn.odb``
   * - ``place``
     - ``flow/place.tcl``
     - ``pdn.odb``
     - ``place.odb``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``place.odb``
     - ``cts.odb``
   * - ``route``
     - ``flow/route.tcl``
     - ``cts.odb``
     - ``groute.odb``, ``route.odb``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``route.odb``, patches
     - ``final.odb``, ``final.def``
   * - ``final``
     - ``flow/gds.py``
     - ``final.def``
     - ``final.gds``

Sign-off reads ``final.def``, ``final.gds`` and the synthesized netlist.
``make views`` writes the hand-off views from ``final.odb``. The tools that
run each step, and their versions, are given under ``tools/``.

The block's files
-----------------

The block's folder holds everything that belongs to ``eliasite_srch``
alone. The stages source its Tcl files at fixed points.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``block.mk``
     - Top, SDC files, RTL sources, SRAM macros and trial settings
   * - ``setup.tcl``
     - Settings by stage: corners, outline, pins, taps, power grid,
       routing layers, scan chains, global-route adjustments and margins
   * - ``floorplan.tcl``
     - The two macro rows, their channels and soft blockages
   * - ``pin_order.cfg``
     - South-edge pin order, by group
   * - ``spares.tcl``
     - The spare groups' mix, names and tie pins, and the standard-cell
       regions that the spare grid covers
   * - ``gate_split.tcl``
     - The clock gate split by region, run on the placed database ahead of
       the tree
   * - ``clock.tcl``
     - Clock plan: the core tree built cell by cell, the register groups,
       the SRAM delay cells, the clock slew bound and the bounds of the
       tree's own checks
   * - ``eco.tcl``
     - The balance of the free registers' pads and leaves, and the repairs on
       the routed layout (antenna, slew, load, setup and hold), in rounds
       with incremental routing of the changed nets
   * - ``margins.tcl``
     - Stage margins and clock bounds that the project's checks read
   * - ``check_floorplan.py``, ``checks.mk``
     - The floorplan check, the fault runs and the check of the views

To add a block, you give it a folder under ``blocks/`` with the same files
and run the flow with ``BLOCK=name``.

Spare cells
-----------

The placement stage adds the block's spare groups after global placement and
scan stitching, ahead of repair and legalization, when the block's folder
holds ``spares.tcl``. ``flow/spares.tcl`` covers each region that the block
names with the grid of fewest points that keeps every point within
``spare(grid_reach)`` of one, and lays a group out around each point: the
block's cells, each input on one of the group's two tie cells, the spare
gate's clock pin on the block's clock and its output on the group's flops.
Every spare cell and net is named ``<spare_prefix><group>_...``, with the
prefix in the block's ``setup.tcl``, and is marked so that repair, resizing
and removal leave it alone. The stage writes the groups to
``reports/spare_groups.txt``.

The stage's constraint check accepts an unclocked register pin only on a
spare flop whose own spare gate takes a clock, since the timer holds the
gate's output at zero. The tree script and the gate split leave spare gates
out, and the gate then hangs on a band leaf like any other gate's clock pin.
``make check-spares`` holds the routed layout's spares to the plan, and
``make spare-table`` writes the integration notes' table of them.

The clock tree stage
--------------------

The clock tree stage reads the placed database, sources the block's gate
split and then its clock plan, and only after that repairs slew, setup and
hold. In ``eliasite_srch`` these two files build the core clock's tree
themselves. The tree builder builds only the trees of the other clocks.

The gate split clones every clock gate whose registers spread over more than
250 um or number more than 48. It halves the registers at the middle of
their box until each region fits, leaves the original the region nearest to
it and puts a clone at each other region's centroid, on the original's
clock, enable and scan enable. The clones are named ``<gate>_split<n>`` and
their nets ``<net>_split<n>``. The equivalence checker pairs no clone with
an RTL gate, so ``make equiv-final`` proves the routed netlist in two steps:
the RTL against a copy in which each clone is merged into its original, and
that copy against the routed netlist. The job writer under ``tools/`` makes
the copy.

The clock plan then works from the registers up. It moves each gate to the
centroid of its registers, draws those registers toward it and legalizes,
and puts leaves of up to 28 pins within 120 um below each gate. The free
registers get leaves in the same way and a pad for every few leaves, a buffer
in the place of a gate. Each band's gates and pads are split the same way
at every branch up to an inverting tap at their centroid, and a root buffer
at the pin drives both taps. SRAM clock pins that lead their capture
registers by more than 0.2 ns get delay cells. The plan's clock tree section
gives the structure, the slew aim and the bounds.

The tree stage's estimate reads the long pad nets too light to balance the
free registers there, so the block's ECO file does it on the extracted
routes, in the route stage and again in the ECO stage. It sizes each pad and
free leaf from ``clkbuf_1`` to ``clkbuf_16`` toward the median arrival of
the free registers, a late cell only larger and an early one only smaller,
within a slew of 0.23 ns at the register pins and 0.4 ns at the leaves'
inputs. A cell that lies near the median is taken a size down where it
stays near it and within those slews, to save power. The script then puts a
``clkbuf_2`` ahead of any leaf still 0.25 ns early and reroutes the changed
nets, for up to three rounds.

You can read the tree of a routed layout with ``make check-clocks``, which
walks it from the pin on sign-off's extraction, and its power with ``make
power-groups`` after sign-off's power check.

The ECO stage
-------------

The ECO stage reads the routed database, applies any patches, runs the
block's ECO file, fills the rows and writes ``final.odb``, ``final.def``
and the final reports. The block's ECO file extracts both corners, counts
antenna nets, slew and load misses and the setup and hold WNS, and stops at
once when all are clean. Otherwise it repairs, takes the wires off every
net whose pins, cells or places changed and routes those nets again, for up
to three rounds. The stage writes what it changed to
``build/flow/reports/eco_changes.txt`` (cells added, removed and resized,
fillers aside, nets changed and rerouted, and the slack before and after),
and the final timing to ``final_summary.txt``.

The route stage runs the same ECO file in its own session right after
detailed routing, and saves ``route.odb`` only after those repairs. The
repairs depend on the global router's state in that session. Run from the
saved database in a new session, the second round's incremental route took
two nets fewer and the third round left setup failing (Flow library and
ECO stage, "Where the repairs run"). On a layout that the route stage has
closed, the ECO stage therefore finds nothing to repair and only fills and
reports.

Patches
~~~~~~~

A later functional or metal-only change on a signed-off layout is a Tcl
patch that you put in ``eco/``, a folder that exists only while such a
change is built. You apply the patch on a copy of the build folder, so that
the signed-off layout stays as it is::

    cp -a build/flow build/eco_fix
    make final FLOW_BUILD=build/eco_fix ECO_PATCHES="fix" THREADS=4

``ECO_PATCHES`` names files in ``eco/`` without ``.tcl``, applied in
order. The copy keeps its input stamps, so only the ECO stage and the GDS
rerun. A patch edits the database with odb or OpenROAD commands (for
example ``insert_buffer``, or ``dbInst`` and ``dbITerm`` calls) and finds
the block in ``$block``. The stage sources it inside an incremental global
route, legalizes its new and resized cells with every other cell locked,
and reroutes each net whose connections changed. The block's repairs then
run as usual.

``ECO_REPAIRS=0`` leaves the repairs out, because the repairs can add and
resize cells. A patch still reroutes every net whose connections changed
with the router's own choice of layers, and the router also moves its
neighbours' wires, so a change in metal alone on a taped-out layout uses the
metal-only stage below instead.

A functional patch also changes the netlist that sign-off compares with
the RTL. You must synthesize the new RTL, bring the changed logic into the
database in the patch, and point sign-off's synthesized netlist at the new
netlist. The change then needs a sign-off configuration of its own, whose
``[frozen]`` table against the released ``final.def`` shows that the
released cells, pins and clock tree stay where they were.

Release 1.1 added the SINR floor this way on the 1.0 layout. Commit 6d84ad6
holds its patch, the delta module that carried the changed logic and was
synthesized on its own, and its sign-off configuration. From release 1.2 on
the floor is part of the sources, so ``make final`` builds it with the rest
of the block and the ECO stage runs with no patch.

The metal-only stage
--------------------

A change in metal alone on a released layout runs in a stage of its own,
which reads a table instead of a script and leaves the released build as it
is. The change lives in ``eco/NAME/``: its patches to the frozen RTL, model
and bench, its spare table ``spares.csv``, the bench runs and release names
in ``change.mk``, and the design file that its sign-off reads. ``CHANGE``
names the folder (default ``abort``, release 1.3.1), and the change builds
under ``build/NAME/``::

    make change-final change-views THREADS=8

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
   * - ``change-sources``
     - ``patch``
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``eco/NAME/*.patch``
     - ``build/NAME/src/``
   * - ``change-synth``
     - the synthesis script
     - the patched RTL
     - ``build/NAME/synth/eliasite_srch.v``, the equivalence reference
   * - ``change-start``
     - ``cp``
     - the base's ``final.odb``, ``final.def``, ``final.v``
     - ``build/NAME/start/eliasite_srch_1.3.*``
   * - ``change-layout``
     - ``flow/metal.tcl``, ``flow/metal_trim.py``, ``flow/metal_route.tcl``,
       ``flow/metal_splice.py``, ``flow/metal_final.tcl``
     - the start, the spare table
     - ``build/NAME/flow/final.odb``, ``final.def``, ``final.v``
   * - ``change-final``
     - ``flow/gds.py``
     - ``final.def``
     - ``build/NAME/flow/final.gds``
   * - ``change-views``
     - ``flow/views_extract.tcl``, ``flow/views.tcl``
     - ``final.odb``
     - ``build/NAME/flow/views/``

The start is the base's final layout after its ECO stage, with its fill,
copied under the base release's name. Each row of the spare table names a
cell, a pin, the net that the pin must be on now (the spare's tie net, or
the logic net that the change takes it from) and the net it goes to, with
the reason. The stage:

#. stops on a spare that is not free and on a pin that is not on the
   expected net, before it changes anything; rewires the pins; and takes the
   wires of a net that loses a pin off where they lie on met1 to met3. A net
   whose lost pin hangs from met4 is cut back to that met4 instead, and its
   old wire is kept;
#. reads that layout from DEF in a session of its own, turns the wires of
   every other net into special wiring, blocks met4 around the change but for
   the joined nets' own met4, and routes the change's new nets and the new
   branches of the nets that it joins on met1 to met3, joined nets first;
#. merges the routed nets into the layout, and stops on a joined net that
   lost a wire of its own or on new wire off met1 to met3;
#. stops on a wiring fault (dead ends are allowed on the cut-back nets
   only), a routing rule violation or an antenna violation, extracts and
   times both corners, and writes ``final.odb``, ``final.def`` and the
   netlist.

It runs no repair and adds, removes, resizes and moves no cell: a slew,
antenna or hold miss is mended by taking one of the group's buffers, diodes
or delay cells into the table. Before the first step, ``flow/spare_query.py``
picks for each spare of the table the nearest free spare of its cell to the
pins of the nets that it joins, and the stage stops where the table names
another. ``make change-stage-faults`` runs the stage once on its own result,
whose spares are taken, once with a table that expects another net on a
logic pin, and the query once with a table that takes a farther spare, and
all three must stop. The change is signed off with its own
configuration (``signoff/eliasite_srch_abort.toml``), whose ``[frozen]``
table holds the cells, clock tree, pins, outline and the layers from via3
up to the start, and ``make change-checks`` runs the project's own checks on
the changed layout, the equivalence proof against the patched RTL
(``change-equiv``) and the comparison of its GDS with the base's, mask by
mask (``change-masks``).
