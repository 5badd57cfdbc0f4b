Core clock trees
================

The core clock's tree in run clocks reaches 4.81 ns at the deepest register
at ss_100C_1v60, against the bound of 5.0 ns. Three other structures were
built on the same placement (commit 3b67e6d, THREADS=8) to lower it. None
did at equal setup and hold slack, so the flow keeps the present tree.

Cause
-----

Of the 8,870 clock pins, 8,142 lie behind 177 clock gates. The tree builder
builds the tree below each gate first and then balances the tree above the
gates against the slowest of them. In run clocks the slowest are the finger
record's gate (80 registers over 1,586 um) and the delay line's gate (448
registers over 1,241 um), each 2.2 ns from the gate's clock pin to its last
register. The tree above the gates starts its first branch at y = 588 um, in
the channel between SB3 and PS0, so the south band's clock goes north and
back. Every branch is then padded to the slowest one: the free registers get
12 buffer levels, and in the lane band five of them are fanout-2 buffers
within 300 um of each other. These lines are from the run's own extraction,
read from the deepest register back to the pin:

.. code-block:: text

   clkbuf_0_core_clk          clkbuf_16  ( 1390.1,   21.8) out 0.478 ns, next wire 697 um
   clkbuf_1_0_0_core_clk      clkbuf_16  ( 1525.8,  587.5) out 0.982 ns, next wire 709 um
   clkbuf_2_1_0_core_clk      clkbuf_16  ( 1527.7,  829.6) out 1.469 ns
   ...five buffers in the lane band...
   clkbuf_leaf_12_core_clk    clkbuf_16  ( 1443.5, 1063.5) out 3.233 ns
   u_lane.u_sums_gate.u_cell  sdlclkp_2  ( 1405.8, 1052.6) out 3.626 ns
   clkbuf_leaf_6__00573_      clkbuf_4   ( 1668.0, 1028.2) out 4.808 ns

Trees tried
-----------

Tree A is an own trunk. A clkbuf_16 at the pin drives a branch buffer in
the channel nearest the two register centroids (1,537, 724 um), which drives
one tap at the lane band's register centroid and one at the south band's.
The trees behind the gates were built first and kept, and the two tap nets
were then built with ``-clk_nets``. Each tap still took 11 levels, the lane
band arrived 0.13 ns after the south band, and the upper row's SRAM pins
came latest. The flow's SRAM check stopped it, against its 0.3 ns: with the SRAM
pins split between the taps by position, SB2 and SB3 were clocked 0.32 ns
before the registers that capture their read data, and with each SRAM put on
the tap of its capture registers, the energy profile was 0.55 ns before them.
The table gives the first of these builds. Tree B is Tree A with every clock gate first moved to the centroid
of the pins that it clocks. Tree C moves the gates in the same way and keeps
the present tree builder call. It routed and passed the flow's checks, but
it took a 13th level and gave up 0.09 ns of setup slack for 0.02 ns of
insertion delay.

Figures A and B come from the tree builder's placement estimate, taken
straight after the tree was built, so repair had not run yet. The present
tree and Tree C come from sign-off's extraction after the routed flow. The
insertion delay is the project's clock check, the mean is sign-off's latency
figure, and the clock power is the Clock group of ``report_power`` at
ss_100C_1v60 on sign-off's parasitics, with default activity.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Insertion, deepest (mean)
     - Skew
     - Clock power
     - Setup slack
     - Hold slack
   * - Present (run clocks)
     - 12
     - 4.809 ns (4.396 ns)
     - 0.398 ns (0.453 ns by sign-off)
     - 10.8 mW
     - +0.180 ns
     - +0.102 ns
   * - A, own trunk with two taps
     - 3 + 11
     - 4.03 ns (3.69 ns), estimate
     - 0.53 ns over all registers, estimate
     - not measured
     - not timed
     - not timed
   * - B, trunk and gates at their registers
     - 3 + 11
     - 3.94 ns (3.81 ns), estimate
     - 0.29 ns over all registers, estimate
     - not measured
     - not timed
     - not timed
   * - C, gates at their registers
     - 13
     - 4.785 ns (4.349 ns)
     - 0.527 ns (0.546 ns by sign-off)
     - 11.0 mW
     - +0.090 ns
     - +0.102 ns

On the same estimate the present tree reads 3.95 ns (3.86 ns) after repair,
so neither trunk lowers the deepest register, and the trunk's taps only move
the south band's registers earlier. Moving the gates shortened the trees
below them but not the tree as a whole, because the tree builder still aimed
the leaves at 146 ps of slew and padded every branch to the same depth.

What was not checked
--------------------

Trees A and B were not routed or signed off. A scratch build of Tree C
without the flow's clock slew bound (``set_max_transition
-clock_path``) took 10 levels and read 3.52 ns at the deepest register on
the estimate, with 162 ps of slew at the slow corner. That points at the
leaf slew aim, not at the trunk or the gates, as what sets the depth. It was
neither routed nor signed off, and sign-off's clock-pin slew limit (150 ps at
tt_025C_1v80) would have to be checked on it before the bound is eased.
