Eliasite-SRCH interface
=======================

This page gives what is seen at the ports and in the registers of
``eliasite_srch``. The arithmetic behind the energies, candidates, weights and
SINR values is given in the plan (Eliasite-SRCH plan, sections "Search" and
"Solver"), and the reference model in ``model/`` follows both.

Ports
-----

Every port is on the south edge. Inputs are driven by
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 12.8 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - Front-end clock, 32.552 ns
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - Front-end reset, active low
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 20 ns
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``fe_valid``
     - in
     - 1
     - ``fe_clk``
     - Sample valid
   * - ``fe_data``
     - in
     - 32
     - ``fe_clk``
     - Sample: [7:0] antenna 0 I, [15:8] antenna 0 Q, [23:16] antenna 1 I,
       [31:24] antenna 1 Q, each two's complement
   * - ``fgr_valid``
     - out
     - 1
     - ``core_clk``
     - Finger record valid
   * - ``fgr_data``
     - out
     - 80
     - ``core_clk``
     - Finger record
   * - ``fgr_ready``
     - in
     - 1
     - ``core_clk``
     - Rake block accepts the record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 14
     - ``apb_pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     -
     - Scan chains; ``scan_out`` is low in the RTL and driven by the chains
       after layout

Front-end samples
-----------------

A sample is taken at a rising edge of ``fe_clk`` with ``fe_valid`` high. The
front end sends one sample every fourth cycle (7.68 Msps) and has no
backpressure. Samples cross to the core through an eight-entry FIFO, so the
order of samples is kept and none is lost while both domains are out of reset.

Every sample that reaches the core gets the next frame position, a count of
half-chips from 0 to 76,799 that wraps at the frame. Software sets the frame
position of the next sample by writing ``FRAME_POS``. A sample is written to
the sample buffer unless the writer is paused (see the plan, section "Sample
window"), in which case it is discarded and counted in ``DISCARDS``. Each
written sample increments the contiguous count ``SAMPLES`` (saturating at
2,047), and each discarded sample clears it.

Finger records
--------------

A record is transferred at a rising edge of ``core_clk`` with ``fgr_valid`` and
``fgr_ready`` both high. Once ``fgr_valid`` is high, it stays high and
``fgr_data`` stays unchanged until the transfer. Records of one search are
sent back to back in order of decreasing SINR, after every path of that search
has been solved.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 79
     - ``last``
     - 1 on the last record of a search
   * - 78:70
     - ``delay``
     - Hypothesis of the path, 0 to 511 half-chips
   * - 69:54
     - ``sinr``
     - Floating point: [15:10] biased exponent, [9:0] fraction
   * - 53:48
     - ``weight_exp``
     - Two's complement, -32 to 31
   * - 47:36
     - ``w0_re``
     - Antenna 0 weight, real part, two's complement
   * - 35:24
     - ``w0_im``
     - Antenna 0 weight, imaginary part
   * - 23:12
     - ``w1_re``
     - Antenna 1 weight, real part
   * - 11:0
     - ``w1_im``
     - Antenna 1 weight, imaginary part

A ``sinr`` field of F > 0 stands for (1 + F[9:0]/1024) x 2^(F[15:10] - 32), and 0
stands for zero. Fields compare as unsigned numbers in the same order as the
values they stand for. A weight component stands for its field times
2^``weight_exp``.

Every candidate of a search is solved. Of the N solved paths, the M whose
``sinr`` field is at least ``SINR_MIN[15:0]`` are kept, and the best
min(M, 12) of them are sent. With ``SINR_MIN`` at its reset value of 0
every path is kept, so min(N, 12) records are sent. A search with no
candidates, or with none that reaches the floor, sends no record, and its job
ends with ``done`` set and ``SEARCHES`` incremented as for any other search.

Registers
---------

Registers are 32 bits wide and lie in the core domain. Unlisted bits read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CAP``
     - RO
     - see fields
     - [7:0] lanes, [15:8] fingers (12), [23:16] paths (64), [31:24]
       ``revision`` (1 in release 1.3, 2 from release 1.3.1)
   * - 0x004
     - ``CTRL``
     - RW, config
     - 0
     - [0] ``enable``
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - [0] ``trigger``: writing 1 requests a search; [1] ``abort``
       (revision 2): writing 1 ends a job that waits for samples (see
       "Software abort"); both read 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``busy``, [1] ``waiting``, [2] ``timing_valid``; sticky, cleared by
       writing 1: [8] ``done``, [9] ``aborted``, [10] ``dropped`` (an event in
       the same cycle as the clearing write wins)
   * - 0x010
     - ``CODE``
     - RW, config
     - 0
     - [12:0] scrambling code number n
   * - 0x014
     - ``FRAME_POS``
     - RW, config
     - 0
     - [16:0] frame position of the next sample, 0 to 76,799
   * - 0x018
     - ``SCALE``
     - RW, config
     - 0x210
     - [4:0] ``energy_shift``, [9:8] ``est_shift``
   * - 0x01C
     - ``LOAD``
     - RW, config
     - 0x10000
     - [31:0] diagonal load
   * - 0x020
     - ``CANDIDATES``
     - RO
     - 0
     - [6:0] number of entries in the active candidate list
   * - 0x024
     - ``SEARCHES``
     - RO
     - 0
     - [15:0] completed searches, wrapping
   * - 0x028
     - ``DISCARDS``
     - RO
     - 0
     - [15:0] discarded samples, saturating
   * - 0x02C
     - ``DROPS``
     - RO
     - 0
     - [15:0] dropped triggers, saturating
   * - 0x030
     - ``SEARCH_CYCLES``
     - RO
     - 0
     - [19:0] core cycles of the last completed search
   * - 0x034
     - ``SAMPLES``
     - RO
     - 0
     - [10:0] contiguous samples, saturating at 2,047
   * - 0x038
     - ``SINR_MIN``
     - RW, config
     - 0
     - [15:0] floor for finger records, in the format of the ``sinr``
       field
   * - 0x1000 + 4h
     - energy profile window
     - RO, window
     -
     - Hypothesis h (0 to 511): [15:0] antenna 0 energy, [31:16] antenna 1
   * - 0x2000 + 4w
     - path store 0 window
     - RO, window
     -
     - Word w (0 to 255) of the channel sums, path w/4, word w mod 4
   * - 0x2400 + 4w
     - path store 1 window
     - RO, window
     -
     - Word w (0 to 255) of the covariance sums
   * - 0x3000 + 4i
     - candidate list
     - RO
     - 0
     - Entry i (0 to 63) of the active list: [8:0] delay; entries at or past
       ``CANDIDATES`` read 0

``FRAME_POS`` reads the frame position of the next sample. Writing it sets
``timing_valid`` and clears the contiguous count. A sample that reaches the
writer in the same cycle as the write still takes the old position. Bits
above 16 are ignored. A front-end reset clears ``timing_valid`` as the core
sees it start, and the contiguous count stays 0 while it lasts. A
``FRAME_POS`` write during the reset gives the frame position of the first
sample after it and sets ``timing_valid``, so a trigger in the first cycle
after the reset ends is accepted.

``SINR_MIN`` holds the floor below which a solved path gets no finger
record. It compares with the ``sinr`` field as a 16-bit unsigned number. Bits
above 15 are ignored and read 0. Like the other configuration registers it
cannot be written while ``busy`` is 1, so the floor stays the same for the
whole of a job. It returns to 0 on a core reset and keeps its value over a
front-end or APB reset.

A block whose ``revision`` reads 0 has no floor and answers every access to
0x038 with ``apb_pslverr``, so software must read the revision, not 0x038, to
find out whether the floor is present.

``SEARCH_CYCLES`` counts from the cycle in which the engine leaves the
waiting state to the cycle in which the last energy and path-store word of
the search is presented to its memory.

Engine states
-------------

The engine runs one job at a time: waiting for samples, the search, then
candidate selection beside the solver, then ranking and the records. The
engine is busy from the accepted trigger until its last record is
transferred (or the solver ends, when no record is due) and the selection
has finished. ``busy`` falls in the same cycle as ``done`` or ``aborted``
is set.

A trigger is accepted when the engine is idle, ``enable`` is 1 and
``timing_valid`` is 1. A front-end reset clears ``timing_valid``, because
the samples lost during it would shift every later path delay, so triggers
are dropped until software has written ``FRAME_POS`` again. The engine then waits until the contiguous count is at
least 1,088 and starts the search. A trigger that is not accepted is dropped,
``DROPS`` increments and ``dropped`` is set. When the records of a search have
been sent (or none was due), ``done`` is set and ``SEARCHES`` increments.

Setting ``enable`` from 0 to 1 empties both candidate lists, so the first
search after enabling sends no records. A search start makes the list of the
last completed selection active. Where no selection has completed since the
last search start, because that search was aborted, the active list is kept.

Window reads of the energy profile and the path stores are refused while
``busy`` is 1. That interval runs from the accepted trigger to the end of the
selection, the solver and the ranking that follow the search, because those
units use both ports of EP, PS0 and PS1.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Trigger while a job runs, including while waiting for samples
     - Dropped and counted; the running job is not disturbed
   * - Trigger while records wait for ``fgr_ready``
     - Dropped and counted, because the engine stays busy until the last
       record is transferred
   * - Write to a config register (``CTRL``, ``CODE``, ``FRAME_POS``,
       ``SCALE``, ``LOAD``, ``SINR_MIN``) while busy
     - Completes with ``apb_pslverr``, no effect
   * - Window read of the energy profile or a path store while busy
     - Completes with ``apb_pslverr``, read data 0
   * - Candidate list read while busy
     - Served; the active list changes only when a search starts
   * - Write to a read-only register or a window, or an unmapped address
     - Completes with ``apb_pslverr``, no effect
   * - Read of an unmapped address
     - Completes with ``apb_pslverr``, read data 0
   * - ``FRAME_POS`` write of a value above 76,799
     - Completes with ``apb_pslverr``, no effect
   * - ``STATUS`` write while busy
     - Served (clears the sticky bits written with 1)
   * - Two APB accesses
     - Strictly in order; an access completes before the next can start
   * - Sample arrival while the writer is paused
     - Sample discarded and counted, contiguous count cleared

Software abort
--------------

A block whose ``revision`` reads 2 has a software abort of a job that waits
for samples. A block of revision 1 ignores ``CMD[1]``, so software reads the
revision before it relies on the abort.

An accepted write of ``CMD`` with bit 1 set, while ``waiting`` is 1, clears
``timing_valid`` as a front-end reset does, and the job ends as a job that a
front-end reset ends: the engine goes idle, ``busy`` falls and ``aborted`` is
set in the same cycle, two core cycles after the cycle in which the write
reaches the registers. The fingers, both candidate lists, ``SEARCHES``,
``SEARCH_CYCLES``, ``SAMPLES`` and the configuration keep their values, and
``DROPS`` changes only for a trigger written with the abort. Software then
writes ``FRAME_POS``, which sets ``timing_valid`` and restarts the contiguous
count, before the next trigger. Triggers before that write are dropped and
counted, so that no search runs on a frame position from before the front
end stopped.

In every other state (idle, searching, and the selection, solver and records
after the search) the bit has no effect and sets no flag. A search needs no
new samples and ends by itself, so software waits for ``done``.

A search begins only while ``timing_valid`` is 1. An abort that reaches the
registers in the cycle in which the search begins ends it as a front-end
reset in a search's first cycles does; the table gives that outcome and the
one a cycle earlier.

.. list-table::
   :header-rows: 1

   * - Case (revision 2)
     - Outcome
   * - ``CMD`` = 2 on an idle engine
     - No effect, no flag; ``timing_valid`` is kept
   * - ``CMD`` = 2 while waiting for samples
     - The job ends: ``timing_valid`` cleared, ``aborted`` set as ``busy``
       falls; nothing else changes
   * - ``CMD`` = 2 while searching, or in the selection, solver or records
     - No effect, no flag; the job ends with ``done``
   * - ``CMD`` = 3 on an idle engine
     - A trigger, accepted or dropped as any trigger; the abort has no effect
   * - ``CMD`` = 3 while waiting for samples
     - The job ends as for ``CMD`` = 2, and the trigger is dropped and
       counted (``dropped`` set, ``DROPS`` incremented)
   * - ``CMD`` = 3 while searching, or in the selection, solver or records
     - The trigger is dropped and counted; the abort has no effect
   * - Abort in the cycle in which the search begins
     - The search starts and is aborted in the next cycle, with ``aborted``
       set. The list of the last completed selection becomes active, as at
       any search start, and neither the fingers nor ``SEARCHES`` or
       ``SEARCH_CYCLES`` change
   * - Abort in the cycle before the search would begin
     - No search starts; the job ends as any waiting job
   * - Abort beside a front-end reset, in the same cycle or during the reset
     - The job ends once, with one ``aborted``; ``timing_valid`` stays 0
       until ``FRAME_POS`` is written, during the reset or after it
   * - Abort write cut by an APB reset
     - The write takes effect at most once, as any write does, and is never
       replayed
   * - Abort write beside a core reset
     - The core reset clears the engine and every register; while the bridge
       holds the core's reset notice the write is refused with
       ``apb_pslverr`` and has no effect
   * - Trigger after an abort, before ``FRAME_POS`` is written
     - Dropped and counted
   * - Trigger after the ``FRAME_POS`` write that follows an abort
     - Accepted as any trigger; the job waits for 1,088 contiguous samples
       taken after the write

An abort write and a ``FRAME_POS`` write cannot reach the registers in the
same cycle, since accesses are strictly in order and each takes several core
cycles.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
two flops of that domain's clock. With ``test_mode`` at 1 the reset pins act
directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears every core register: configuration to its reset values,
       candidate lists emptied, engine idle, counters and status cleared,
       ``fgr_valid`` low. The sample FIFO is emptied on both sides, the
       front-end side once it sees the core's reset notice. The APB bridge
       answers every access with ``apb_pslverr`` and no effect while it holds
       the core's reset notice. The SRAM contents are kept.
   * - ``fe_rst_n``
     - Clears the front-end registers and empties the sample FIFO on both
       sides, the core side once it sees the reset's notice. In the core it
       counts as a writer pause: the contiguous count is cleared,
       ``timing_valid`` is cleared, and a job that is waiting or searching is
       aborted with ``aborted`` set. A job accepted on a ``FRAME_POS``
       written during the reset waits for the samples that follow it. Software writes
       ``FRAME_POS`` again, during the reset or after it. An aborted search updates
       neither the fingers nor the candidate lists. A job past its search is
       not disturbed.
   * - ``apb_presetn``
     - Clears the APB side of the bridge. The core side drops its end of the
       handshake when it sees the reset's notice, and it starts no register
       access on its own. An access in flight takes effect at most once and
       is never replayed after the reset. The core's registers are kept.

No port accepts a transfer while the logic behind it is in reset:

* Samples while ``fe_rst_n`` or ``core_rst_n`` is low are dropped. After
  ``fe_rst_n`` rises, the samples at exactly the first 32 rising edges of
  ``fe_clk`` are dropped, provided that ``core_clk`` runs from the assertion
  of ``fe_rst_n`` to the 33rd edge after its release. The reset's notice needs
  the core clock, so with ``core_clk`` stopped the first sample taken comes
  later, and the simulation's release-count assertion fails. Where
  ``fe_rst_n`` rises within the recovery or removal time of an edge, that edge
  counts as the first, and the sample at the 33rd edge can be dropped or
  taken. A ``FRAME_POS`` written during the reset names the first sample
  taken, so a front end that cannot keep the release clear of ``fe_clk`` edges
  must keep ``fe_valid`` low at the 33rd edge. After ``core_rst_n`` rises,
  samples at up to the first 16 rising edges of ``fe_clk`` can be dropped.
  Later samples are taken.
* ``fgr_valid`` is low while the core is in reset.
* ``apb_pready`` is low while the bridge is in reset. An access whose access
  phase is pending when the bridge leaves reset, because the master held
  ``apb_psel`` and ``apb_penable`` through the reset, is refused and not
  carried out. It completes with ``apb_pslverr`` and read data 0 by the fifth
  rising edge of ``apb_pclk`` after ``apb_presetn`` rises. It may have taken
  effect once before the reset. An access whose setup phase comes after the
  release waits until the core has seen the reset's notice, is then served,
  and completes by the 30th rising edge of ``apb_pclk`` after ``apb_presetn``
  rises. Where ``apb_presetn`` rises within the recovery or removal time of an
  edge, an access whose setup phase is at that edge can be refused as a held
  one. Where ``apb_presetn`` rises while ``core_rst_n`` is still low, the core
  cannot see the notice, and the core's own notice rules instead: every access
  is refused with ``apb_pslverr`` and no effect until the core leaves reset,
  and each completes within 400 rising edges of ``apb_pclk``.
* An access that starts within 12 ``apb_pclk`` cycles after ``core_rst_n``
  rises can still be refused with ``apb_pslverr``. It then has no effect.
  Later accesses are served.
