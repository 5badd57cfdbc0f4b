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
   * - ``clock.tcl``
     - Clock plan: tree buffers, skew target, clock slew bound and the
       bounds of the tree's own checks
   * - ``eco.tcl``
     - The repairs on the routed layout (antenna, slew, load, setup and
       hold), in rounds with incremental routing of the changed nets
   * - ``margins.tcl``
     - Stage margins and clock bounds that the project's checks read
   * - ``check_floorplan.py``, ``checks.mk``
     - The floorplan check, the fault runs and the check of the views

To add a block, you give it a folder under ``blocks/`` with the same files
and run the flow with ``BLOCK=name``.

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

A later functional or metal-only change is a Tcl patch in ``eco/``. You
apply it on a copy of the build folder, so that the signed-off layout stays
as it is::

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

``ECO_REPAIRS=0`` leaves the repairs out, which a metal-only change needs,
because the repairs can add and resize cells. Such a patch may only rewire
cells that are already placed. Note that the flow places no spare cells
yet, so spares must be added to the placement stage before a metal-only
change is possible.

A functional patch also changes the netlist that sign-off compares with
the RTL. You must synthesize the new RTL, bring the changed logic into the
database in the patch, and point sign-off's synthesized netlist at the new
netlist. Release 1.1 below does exactly that.

Release 1.1 on the released layout
----------------------------------

Release 1.1 adds the SINR floor for finger records (interface page, "Finger records" and "Registers") as a change on the routed 1.0 database. The 1.0 sources, bench,
constraints and layout scripts are not edited, so ``make final`` still
rebuilds the 1.0 layout and ``signoff/eliasite_srch.toml`` still signs it
off. Everything of 1.1 lives in ``eco/`` and is built under
``build/v1.1/``:

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make eco-tree``
     - a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
       ``design.json`` in ``build/v1.1/tree``, with every
       ``eco/sinr_floor_*.patch`` applied in name order, the cases
       generated again by the patched model, and the copy's
       ``design.json`` pointed at the copy
   * - ``make eco-synth``
     - the synthesized netlist of the patched RTL in ``build/v1.1/synth``,
       which sign-off's ``equiv`` check compares with the layout
   * - ``make eco-delta``
     - the cells of the change: ``eco/sinr_floor_delta.sv`` synthesized
       on its own
   * - ``make eco-final``
     - the ECO stage on a copy of ``build/flow/final.odb`` in
       ``build/v1.1/flow``, with ``eco/sinr_floor.tcl`` as its patch and
       the block's repairs left out, then the GDS
   * - ``make eco-views``, ``eco-views-release``
     - the 1.1 hand-off views, committed in ``views/v1.1``
   * - ``make eco-equiv``
     - the equivalence check of the changed layout's netlist against the
       patched RTL, with scan held off
   * - ``make eco-checks``
     - the project's own checks on the changed layout, with the 1.1
       sign-off's output

The delta module holds only the changed logic. Its inputs are outputs of
1.0 registers (the bridge's access registers, the control state, the window
acknowledges, the solver's result) and the 1.0 next-state nets of the
response registers, and its outputs are the new next states, the floor
register's clock enable and the ranker's ``accepted``. The patch reads the
delta's netlist, creates its cells and the floor register behind its own
clock gate, and rewires the response registers' D pins and the loads of
``result_valid`` whose fan-out ends only at ranker registers. It places
every new cell at the mean of its neighbours' pins and legalizes with every
released cell locked. The clock gate shares the leaf of the nearest
register-file clock gate, because those leaves are the tree's early ones,
and the floor flops sit beside it. The flops take their reset and scan
enable from the nearest register-file flop and join that flop's scan chain
just ahead of it, and the patch writes the longer chain into
``scan_chains_route.txt``. It then routes the nets it changed, extracts,
and repairs slew, load and missed hold with every released cell marked
don't-touch, after which the stage legalizes and routes the repair's cells.

``signoff/eliasite_srch_eco.toml`` signs off the changed layout. It includes
the locked limits and the settings common to both releases
(``signoff/eliasite_srch.common.toml``), names the patched copy's RTL and
bench, and holds a ``[frozen]`` table against ``build/flow/final.def`` with
goals on the change's own figures. ``make signoff`` builds and signs off
both layouts, and runs the project's own checks on each.
