Hand-off views
==============

The layout was built with ``make final THREADS=4`` from commit b4b727b, and
the views with ``make views THREADS=4`` from commit e2e8c25 (run views).
Sign-off's timing group ran on the same layout
(``signoff run signoff/eliasite_srch.toml --only timing``), with all 8 of its
checks passed and a setup slack of +0.180 ns at ss_100C_1v60.

What changed
------------

The abstract and the timing views came out of the router with a first line
that named the router and its build, and each timing view gave the block the
sum of its placed cells' areas. ``flow/views.tcl`` now replaces that line with
a title that names ``make views`` and holds no date or commit, and writes the
die's area into each timing view. A top sized from Liberty areas would
otherwise have left the block less than half its footprint.

.. list-table::
   :header-rows: 1

   * - Property
     - Before
     - After
   * - First line of the abstract
     - the router's name and build
     - ``# eliasite_srch abstract, written by make views``
   * - First line of each timing view
     - the router's name and build
     - ``/* eliasite_srch timing view at CORNER, written by make views */``
   * - Cell area in the timing views
     - 2,415,607.658 um2
     - 5,153,966.813 um2 (2,857.98 x 1,803.36 um)

``make views-release`` copies the abstract and the three timing views into
``views/``, and the two ``[[rebuilt]]`` entries make sign-off compare them with
each new build. Two builds at THREADS=4 and one at THREADS=2 gave byte-equal
files.

Abstract
--------

``make check-views`` read the abstract against ``build/flow/final.def``::

    abstract: build/flow/views/eliasite_srch.lef: 2857.98 x 1803.36 um, 228 pins, obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
    abstract: 226 signal shapes on the south edge, 8 ring shapes on met4 and met5, die blocked on li1, met1, met2, met3, met4, met5

Every signal pin is a met2 shape on the south edge. VDD and VSS each have
four shapes, the met4 and met5 sides of the ring, and no other supply pin
exists. Each layer that the routed layout uses, met5 included, is blocked over
the whole die.

Timing views against sign-off
-----------------------------

The check timed 23 ports (front end, finger records, APB and scan, with every
clock) in OpenROAD from sign-off's own database, parasitics and constraints,
so that each port's reference pin is the one that sign-off chose. Wherever
sign-off's ``sta.tsv`` lists the same path, its slack matched within 2 ps. For each port,
edge and side, the view's table was read at that path's clock-port slew and
data slew, or at the 20 fF load for an output. Setup and hold came out of the
view with the SDC's derates already applied, but clock-to-output came out
nominal (late and early differ by under 10 ps). The check therefore scales
clock-to-output by the SDC's 1.05 and 0.95, as a top with the same derates
does. A difference is the view's figure minus sign-off's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Clock to output, late (ns)
     - Clock to output, early (ns)
   * - ss_100C_1v60
     - -0.009 to +0.038
     - -0.043 to +0.010
     - -0.124 to +0.015
     - -0.120 to +0.010
   * - ff_n40C_1v95
     - -0.007 to +0.021
     - -0.024 to +0.006
     - -0.074 to -0.002
     - -0.067 to -0.003

Each range covers 24 check arcs or 22 output arcs. The largest difference is
on ``scan_out[0]``::

    views: ss_100C_1v60 scan_out[0] rise clock to output late: view 6.894 ns (7.239 ns derated by 1.05), sign-off 7.363 ns, difference -0.124 ns, pass

The late clock-to-output, with a view earlier than sign-off, and the hold,
with a view below sign-off, are optimistic. The rest lean to the safe side.
Most of the gap is caused by the parasitics. The views are timed on the
router's extraction, which totals 650.5 pF of wire capacitance at
ss_100C_1v60, against sign-off's 608.4 pF. The same view session was
also run on sign-off's parasitics. Setup and hold then agreed within 3 ps,
and clock-to-output within 36 ps. The check allows 0.15 ns of optimism (184 of
184 arcs passed). ``make check-views-bad`` showed that it fails on a setup
0.3 ns lower on ``fe_data[0]``, and that the abstract check fails on
``fgr_valid`` moved to the north edge.

Sign-off's comparison
---------------------

``signoff run signoff/eliasite_srch.toml --only rebuilt`` passed 4 of 4 items.
With one pin shape of the committed abstract changed and the committed
ss_100C_1v60 minimum period raised from 12.768 to 12.968 ns, it failed::

    fail views/eliasite_srch.lef: differs from build/flow/views/eliasite_srch.lef
    fail views/eliasite_srch_ss_100C_1v60.lib: 1 entries differ from build/flow/views/eliasite_srch_ss_100C_1v60.lib: eliasite_srch/core_clk/timing/rise_constraint/values (12.96822 against 12.76822)

With ``--only project``, lock and rebuilt passed, but goals and record
reported errors, because their figures come from groups that did not run.

Open points
-----------

* The views are written on the router's extraction, which gives up to 0.124
  ns less clock-to-output than sign-off at ss_100C_1v60.
* The router's timer counts an output budget from the early arrival at its
  reference pin, while sign-off counts it from the late one. On
  ``fgr_data[3]`` at ss_100C_1v60 the router's setup slack was 0.236 ns below
  sign-off's, which is pessimistic.
* tt_025C_1v80 was not compared. The SPEF, the netlist and the SDC copies
  were written but not checked.
* The integration notes still say that the views are built and not
  committed.
