Release 1.1: the SINR floor as an ECO
======================================

Release 1.1 adds ``SINR_MIN`` and the floor for finger records (interface page, "Finger records" and "Registers") to the routed 1.0 layout. ``make eco-final THREADS=8``
ran ``eco/sinr_floor.tcl`` in the ECO stage on a copy of the 1.0 final
database, and ``make signoff THREADS=8`` from a clean checkout of commit 6d84ad6 signed
off both releases (run release-1.1), with the record check comparing each
against runs/signoff.csv. The
figures below come from that run unless a row says otherwise.

How the cells were derived
--------------------------

The new cells come from synthesis of a delta module,
``eco/sinr_floor_delta.sv``, that holds only the changed logic and reads the
1.0 registers' outputs and the response registers' 1.0 next state
(``make eco-delta``). Synthesis gave 71 cells. The script adds the floor
register's 16 flops, its clock gate ``u_regs.u_gate_sinr_min.u_cell`` and a
``clkbuf_16`` below the gate by hand, so 89 cells came before the repair,
which added the rest. Because the inputs are register outputs and 1.0
next-state nets, no 1.0 cell moves or changes. The equivalence checker
proved the changed layout's netlist equal to the patched RTL with scan held
off (``make eco-equiv``, 21 s), and sign-off's ``equiv`` and ``rtl`` checks
compared it with the patched synthesis and the patched RTL.

What the change did
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, by the ECO stage's count (by sign-off's)
     - 172 (168), against the goal of at most 300
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - Nets changed and rerouted, by the ECO stage (by sign-off's)
     - 429 (916), against the goal of at most 1,200
   * - Ranker loads of ``result_valid`` moved to ``accepted``
     - 1, an inverter whose fan-out ends at the twelve entry gates and
       ``kept``
   * - Floor flops' clock
     - a new gate and buffer on ``clknet_leaf_34_core_clk``, beside
       ``u_regs.u_gate_load``
   * - Floor flops' scan chain
     - chain 5, ahead of ``u_regs.discards[14]``, which grows from 1,107
       to 1,123 flops

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - 1.0 layout
     - 1.1 layout
   * - Setup, ss_100C_1v60, router's extraction
     - +0.056
     - +0.054
   * - Hold, ff_n40C_1v95, router's extraction
     - +0.066
     - +0.066
   * - Setup, ss_100C_1v60, sign-off
     - +0.156
     - +0.154
   * - Hold, ff_n40C_1v95, sign-off
     - +0.037
     - +0.037

Sign-off's ``[frozen]`` check compared ports, pins, pin order, outline,
placement and clock tree with ``build/flow/final.def`` and found no change
but the 18 that its ``except`` list allows: the 16 floor flops, their gate
and its buffer as new sinks and cells of the core clock tree. The rows are
filled again around the new cells, which the check does not count.

Sign-off of both releases
-------------------------

In the same run, sign-off gave **SIGNOFF PASS** for the 1.0 layout with
``signoff/eliasite_srch.toml`` (31 checks, the record check among them with
20 of 20 figures within 2% of run release, and frozen, levels and faults not
applicable) and for the 1.1 layout with ``signoff/eliasite_srch_eco.toml``
(32 checks, frozen, goals and record among them, the record with every figure within 2% of runs/signoff.csv, and levels and faults not applicable). The project's own checks passed on both layouts. On the 1.1
layout they gave:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 layout
   * - Scan shift
     - all 10 chains shift at their lengths, chain 5 at 1,123 flops
   * - Four-state reset simulation
     - every output known after each reset, patched RTL and its synthesis
   * - Routed estimate against sign-off
     - within 0.587 ns, mean +0.101 ns
   * - Stage margins
     - drops of +0.358, +0.376 and +0.316 ns after placement, tree and
       global route, the 1.0 stages' reports against the 1.1 sign-off
   * - Clocks
     - core_clk insertion 4.909 ns, skew within one tree 0.522 ns
   * - Reset domains
     - every flop of the routed netlist cleared from its own domain's reset
   * - Reset spread
     - core reset 10.54 ns against 20 ns at ss_100C_1v60
   * - Views
     - 184 arcs within 0.005 ns of sign-off's timing, abstract as 1.0's
   * - Dead registers
     - none in the patched synthesis

The change moves sign-off's setup slack from +0.156 to +0.154 ns, on the
same path in the delay line (``u_delay_line.group_code_i[1]`` to
``u_delay_line.g_lane[4].u_lane.sums[1][15]``), and leaves hold at
+0.037 ns. The ranker's entry gates lose most: their worst setup path, from
``u_solver.result_sinr[4]`` to ``u_ranker.g_entry[9].u_gate_entry``, has
+0.996 ns in sign-off against +1.780 ns on the 1.0 layout, because the floor
compare now lies ahead of them. Before the change's repair the router's
timer had that path at -1.07 ns.

What failed on the way
----------------------

Each of these was a run of ``make eco-final`` on the same 1.0 layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seen
     - Cause and fix
   * - No repair
     - 104 cells, setup -1.073 ns at ss_100C_1v60
     - The floor flops' outputs had 1.1 ns slews on long wires to the
       comparator beside the ranker. The script now routes the change,
       extracts and repairs with every released cell don't-touch.
   * - Repair at a 0.05 ns hold margin
     - 342 cells, 157 of them hold buffers
     - The margin padded released paths that already met hold, such as
       ``u_energy.hypothesis`` at +0.037 ns. The repair now pads only
       missed hold (2 buffers).
   * - Floor register with an enable multiplexer
     - the equivalence checker ended inconclusive
     - The patched RTL has a clock gate for the floor register, which had
       no partner. The change now adds the gate as the RTL has it.
   * - Gate on the nearest ungated leaf
     - floor flops clocked at 5.04 ns against the 5.0 ns insertion bound
     - That leaf was a late one. The gate now shares the leaf of the
       nearest register-file gate, and the floor flops arrive at 4.09 ns.
   * - Sixteen flops on the gate's output
     - clock slew 171 ps at tt_025C_1v80 against 150 ps (sign-off clocks)
     - A ``clkbuf_16`` below the gate, as the tree builder put below the
       other register-file gates.

Not checked
-----------

The floorplan check was not run on the routed 1.1 layout, because it reads
scan chains only without buffers, which holds for the placed layout alone.
The scan shift simulation ran on the routed 1.1 netlist instead.
