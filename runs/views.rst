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

Views on sign-off's extraction
------------------------------

The release layout was rebuilt with ``make final THREADS=8`` from commit
22e3e4c, and ``make views THREADS=8`` gave views byte-equal to the committed
ones (run views-1.0). Sign-off's timing group ran on that layout
(``signoff run signoff/eliasite_srch.toml --only timing --out
build/signoff/views``) with 8 of 8 checks passed, a setup slack of +0.156 ns
and a hold slack of +0.037 ns, as in run release. Every comparison below is
against that run.

Cause
~~~~~

Most of the gap came from the parasitics. The router and sign-off read the
same rules file for each corner and the same via resistances, but the router
extracts with its own engine and sign-off with OpenROAD's. On the release
layout the router's SPEF holds more capacitance in all, and less of it as
coupling:

.. list-table::
   :header-rows: 1

   * - Corner
     - Router, total (pF)
     - Sign-off, total (pF)
     - Router, coupling (pF)
     - Sign-off, coupling (pF)
   * - ss_100C_1v60
     - 655.21
     - 613.64
     - 225.97
     - 251.38
   * - ff_n40C_1v95
     - 515.79
     - 494.40
     - 197.97
     - 224.11

The surplus sits on short nets. On the long trunks of the clock tree the
missing coupling wins, so the first four levels of ``core_clk`` came out 6 to
8% lighter at ss_100C_1v60 and 7 to 11% at ff_n40C_1v95, and the 1,437 clock
nets had 2 to 3% less resistance:

.. list-table::
   :header-rows: 1

   * - Net at ss_100C_1v60
     - Router (fF)
     - Sign-off (fF)
   * - ``clknet_0_core_clk``
     - 111.4
     - 118.5
   * - ``clknet_1_0_0_core_clk``
     - 86.4
     - 94.2
   * - ``clknet_2_0_0_core_clk``
     - 54.5
     - 58.0
   * - ``clknet_3_0_0_core_clk``
     - 97.3
     - 103.1

The port paths were timed in OpenROAD on sign-off's database and constraints
twice, once with each SPEF. With the router's, the ``core_clk`` clock reached
the output registers 0.027 to 0.047 ns earlier at ss_100C_1v60 (0.021 to
0.031 ns at ff_n40C_1v95), which shortens clock-to-output, and reached the
registers behind ``fgr_ready`` and ``scan_in[0]`` as much earlier, which
lowers their hold. On ``fe_valid`` the hold fell for the other reason: its
short data nets were heavier (4.84 against 4.01 fF behind ``_67090_``), and
the data arrived 0.070 ns later.

The rest was in the check. The view indexes an output's tables by the whole
load on the pin, and it gives each output the block's own port wire as its pin
capacitance (1.8 to 4.1 fF). A timer at the top adds that capacitance to the
net: on a top holding only the block, OpenSTA read 0.02224 pF on
``scan_out[0]`` for a ``set_load`` of 0.020 pF. The check read the tables at
0.020 pF alone, so it showed the views 0.009 to 0.029 ns short of sign-off's
clock-to-output even on sign-off's own parasitics.

Fix
~~~

``make views`` now extracts each corner from ``final.def`` with sign-off's
extractor and the corner's rules (``flow/views_extract.tcl``), and
``flow/views.tcl`` reads that SPEF in place of the router's extraction. The
SPEF at ss_100C_1v60 totals 613.65 pF against sign-off's 613.64 pF, and
6.558 Mohm in both.
``checks/view_timing.py`` reads an output's tables at the SDC's load plus the
view's pin capacitance, and ``VIEW_LIMIT_NS`` fell from 0.15 to 0.005 ns. The
views were then made again (run views-fix, commit 4ad04d9) and committed from
``make views-release THREADS=8``. Two runs gave byte-equal Liberty files, the
abstract did not change, and ``signoff run ... --only rebuilt`` passed 4 of 4
items.

The scan output with the largest gap, before and after::

    views: ss_100C_1v60 scan_out[0] rise clock to output late: view 7.412 ns (7.782 ns derated by 1.05), sign-off 7.873 ns, difference -0.091 ns, pass
    views: ss_100C_1v60 scan_out[0] rise clock to output late: view 7.504 ns (7.879 ns derated by 1.05), sign-off 7.873 ns, difference +0.006 ns, pass

The largest hold gap, before and after::

    views: ss_100C_1v60 fgr_ready rise hold: view 2.935 ns, sign-off 3.005 ns, difference -0.070 ns, pass
    views: ss_100C_1v60 fgr_ready rise hold: view 3.007 ns, sign-off 3.005 ns, difference +0.001 ns, pass

Comparison
~~~~~~~~~~

Each cell gives the range of the view's figure minus sign-off's, in ns, over
24 check arcs or 22 output arcs. A negative setup, hold or late
clock-to-output, and a positive early clock-to-output, is optimistic. The
first column is the check of commit 22e3e4c, the other two the check of
commit 4ad04d9.

.. list-table::
   :header-rows: 1

   * - Corner and figure
     - Run views-1.0, old check
     - Run views-1.0
     - Run views-fix
   * - ss_100C_1v60 setup
     - -0.027 to +0.053
     - -0.027 to +0.053
     - -0.002 to +0.001
   * - ss_100C_1v60 hold
     - -0.070 to +0.026
     - -0.070 to +0.026
     - +0.000 to +0.002
   * - ss_100C_1v60 clock to output, late
     - -0.091 to +0.009
     - -0.057 to +0.033
     - +0.002 to +0.008
   * - ss_100C_1v60 clock to output, early
     - -0.091 to +0.005
     - -0.060 to +0.028
     - -0.005 to +0.001
   * - ff_n40C_1v95 setup
     - -0.012 to +0.021
     - -0.012 to +0.021
     - -0.000 to +0.000
   * - ff_n40C_1v95 hold
     - -0.034 to +0.011
     - -0.034 to +0.011
     - -0.000 to +0.001
   * - ff_n40C_1v95 clock to output, late
     - -0.058 to -0.004
     - -0.044 to +0.003
     - +0.001 to +0.002
   * - ff_n40C_1v95 clock to output, early
     - -0.054 to -0.005
     - -0.041 to +0.002
     - -0.001 to +0.000

In run views-fix the worst optimism is 0.0015 ns, on the setup of
``scan_in[0]`` at ss_100C_1v60, which is the error of reading a table between
its index points. ``make check-views`` passed 184 of 184 arcs at the new
limit, and ``make check-views-bad`` still failed on the setup of
``fe_data[0]`` lowered by 0.3 ns and on ``fgr_valid`` moved to the north edge.

Open points
-----------

* The router's timer counts an output budget from the early arrival at its
  reference pin, while sign-off counts it from the late one. On
  ``fgr_data[3]`` at ss_100C_1v60 the router's setup slack was 0.236 ns below
  sign-off's, which is pessimistic.
* tt_025C_1v80 was not compared. The SPEF, the netlist and the SDC copies
  were written but not checked.
* The reading of the output tables at the top was tried with OpenSTA only.
  A timer that leaves out a block's pin capacitance would read the views up
  to 0.03 ns early on clock-to-output.
