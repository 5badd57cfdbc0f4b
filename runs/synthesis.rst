Synthesis and registers that reach nothing
==========================================

The sample buffer holds 60 register bits that only its assertions read:
``write_index`` (16), ``read_index_q`` (16), ``written_end`` (16) and
``stored`` (12). They were thought to be placed, scanned and clocked, because
synthesis keeps every register under its RTL name. This run shows that the
synthesized netlist holds none of them, and adds a check that every register
left in the netlist reaches a port or a macro.

Cause
-----

Synthesis keeps a register under its RTL name only if something reads it,
and it drops assertions. A register that only an assertion reads is
therefore removed. The register record that synthesis writes with its
stages (``build/synth/stages``) keeps 9,289 bits and marks 129 as removed
because unused. These are the removed registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
   * - ``u_sample_buf.write_index``
     - 16
   * - ``u_sample_buf.read_index_q``
     - 16
   * - ``u_sample_buf.written_end``
     - 16
   * - ``u_sample_buf.stored``
     - 12
   * - ``u_ctrl.window_low``
     - 16
   * - ``u_estimator.g_capture[0].data``
     - 14
   * - ``u_estimator.u_multiplier.result``
     - 6
   * - ``u_ctrl.window_start``, ``u_ctrl.u_search_seq.read_index``,
       ``u_ctrl.u_search_seq.segment_start``, ``u_sample_writer.sb_write_index``,
       ``u_solver.read_age``
     - 5 each
   * - ``u_estimator.u_multiplier.partial_high``
     - 4
   * - ``u_estimator.final_batch``, ``u_estimator.u_multiplier.sum_use_addend``,
       ``sum_use_addend`` of ``u_solver.g_multiplier[4]`` and ``[5]``
     - 1 each

``u_ctrl.window_low`` is read only by its own increment and by the sample
buffer's ``write_below_limit`` assertion, so 76 bits in all serve only
assertions, and none of them is in the netlist. The RTL was therefore not
changed. The other rows were not examined further.

Check
-----

You run the check with ``make check-dead-registers``, which reads the
synthesized netlist with ``checks/dead_registers.py``. It walks back from
the output ports and from every macro input pin through every cell and
register, including their clock and reset pins, and counts the registers
that it never reaches. Such a register fails
the check unless the script's allow list names it with a reason. An allow
list entry that matches no dead register fails too. The layout's netlist is
not used, because a dead flop on a scan chain there still reaches
``scan_out``. The allow list is empty, because no register needs a reason.

.. code-block:: text

   dead_registers: build/synth/eliasite_srch.v: 41671 cells, 9289 registers and latches, 7 macros, 125 output bits
   dead_registers: 9289 functional registers, 0 dead registers, 0 other cells that reach no port or macro
   dead_registers: PASS 0 dead registers, all on the allow list

``make check-dead-registers-bad`` adds one flop, ``u_sample_buf.written_end[0]``,
loaded from ``u_sample_buf.write_word[0]`` and read by nothing, to a copy of
the netlist. The check fails on it as it must:

.. code-block:: text

   dead_registers: u_sample_buf.written_end[0] reaches no port, macro or functional register
   dead_registers: FAIL 1 dead register not on the allow list, 0 unused allow list patterns
   checks: the check failed on a sample buffer flop that nothing reads, as it must

Results
-------

Both columns come from ``make synth THREADS=4`` in a fresh build folder. The
second commit adds only the check, and its netlist is the same file as the
first, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3b67e6d
     - 0100e8d
   * - Cells, macros included
     - 41,671
     - 41,671
   * - Flops
     - 9,289
     - 9,289
   * - Area (um2), macros included
     - 2,281,288.8
     - 2,281,288.8
   * - Standard cell area (um2)
     - 477,171.4
     - 477,171.4
   * - Dead registers
     - 0
     - 0

The assertions still run in simulation. At 0100e8d the unit bench of the
search (``make unit-search``) ran its two broken writers, which must fail,
and each failed on a sample buffer assertion:

.. code-block:: text

   unit-search: writer ignoring the write limit, which must fail
   %Error: srch_sample_buf.sv:206: Assertion failed in srch_search_tb.u_sample_buf.write_below_limit: sample buffer: sample 2560 written over a sample the search still reads
   unit-search: writer stalled during a search, which must fail
   %Error: srch_sample_buf.sv:200: Assertion failed in srch_search_tb.u_sample_buf.read_after_write: sample buffer: sample 65382 read before it was written or after it was overwritten

At the same commit these passed:

* ``make -f tb/bench.mk bench``: all eleven runs in Verilator, 86.4 s
  together (search 37,991 cycles, slot 39,554 cycles, 14 lanes),
* ``make unit-interface unit-paths unit-energy-select unit-search``,
* ``make equiv THREADS=4``: the equivalence checker found the netlist
  equivalent to the RTL.

Not checked
-----------

The layout was not built and sign-off was not run. The bench did not run in
the simulator (``bench-sim``). The check does not judge clock gates as
registers; a clock gate that reaches nothing would be counted among the other
cells, and none was.
