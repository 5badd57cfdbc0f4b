Eliasite-SRCH plan
==================

Eliasite-SRCH is the path searcher of the HSPA handset modem. It takes
two-antenna samples at half-chip rate, searches 512 half-chip delay hypotheses
over 1,024 chips, estimates each candidate path's channel vector and
interference covariance, solves the interference-rejection combining weights,
and sends the best twelve paths to the rake block. It is one flat block,
``eliasite_srch``, on sky130hd, with seven SRAM macros.

This page is the specification. The ports, registers and finger record are in
the Eliasite-SRCH interface page. The reference model in ``model/`` computes
every figure on this page bit for bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Period
     - Reset
     - Contents
   * - core
     - ``core_clk``
     - 12.8 ns
     - ``core_rst_n``
     - everything not listed below
   * - front end
     - ``fe_clk``
     - 32.552 ns
     - ``fe_rst_n``
     - sample input register, write side of the sample FIFO
   * - APB
     - ``apb_pclk``
     - 20 ns
     - ``apb_presetn``
     - APB slave, its side of the request/acknowledge handshake

The three clocks are asynchronous to each other. There are no generated
clocks and no clock muxes. Each reset is asserted asynchronously and released
through a two-flop synchronizer of its own domain (``srch_reset_sync``).

A reset clears the registers of its own domain and no others. An asynchronous
clear from another domain is not timed against the receiving clock, so it
could clear two registers of a running domain on either side of one of its
edges. The other domains learn of a reset from a reset notice
(``srch_reset_notice``). The reset sets the notice, which crosses through a
two-flop synchronizer and stays set until its echo has come back, so a reset
of any length is seen. The receiving side stretches the notice by four
cycles, and the source side waits four cycles after the echo has fallen.
While the notice stands, the receiving side returns its end of the APB
handshake or of the sample FIFO to the reset state and decodes nothing from
the other side. The request and acknowledge toggles and the FIFO pointers
cross in four stages (a two-flop synchronizer and two more registers). A
notice reaches the receiving logic after two or three of its cycles, and a
toggle or pointer cleared by the same reset after four or five. The notice
therefore blocks the toggle or pointer first only if it reaches its
synchronizer less than one receiving period after the toggle or pointer
reaches its own. That difference is the reset tree's skew between the two
source registers plus the difference of the two crossing routes and of the
preset-to-output and clear-to-output arcs. The SDC's bound of one core period
on each crossing does not limit it, so the project's checks measure it on the
layout, as below.

The SDC's bound of one core period on the reset ports does not cover that
skew. Static timing stops at a register's clear pin, so the bound ends at the
synchronizers' own clear pins (recovery checks) and at the test-mode mux, and
never follows the assertion through the clear-to-output arc into the reset
tree. Both the flow's timing and sign-off's report only those endpoints (for
example ``fe_rst_n`` to ``u_fe_reset.stage2``, 0.814 ns against a required
14.346 ns at ss_100C_1v60, a slack of 13.531 ns in run closing). The project's own check ``make
check-reset-spread`` therefore times the assertion through those arcs on the
routed layout with sign-off's extracted parasitics, at ss_100C_1v60 and
ff_n40C_1v95, and fails when the arrivals at a domain's clear and preset pins
spread over the period of the fastest clock that receives the domain's
notice.

.. list-table:: Reset assertion spread, run closing on commit 1261985
   :header-rows: 1

   * - Reset
     - Clear and preset pins
     - Spread, ss_100C_1v60
     - Spread, ff_n40C_1v95
     - Receiving period
   * - ``core_rst_n``
     - 8,823
     - 10.37 ns
     - 3.58 ns
     - 20.0 ns (``apb_pclk``)
   * - ``fe_rst_n``
     - 45
     - 2.28 ns
     - 0.74 ns
     - 12.8 ns (``core_clk``)
   * - ``apb_presetn``
     - 55
     - 1.87 ns
     - 0.64 ns
     - 12.8 ns (``core_clk``)

The spread alone does not bound that race either. ``make
check-reset-notice`` times, on the same layout and parasitics at both
corners, the latest assertion of each notice at its synchronizer's input
(through the ``hold`` flop's preset-to-output arc and the notice's route)
and the earliest assertion at the synchronizer of every register that the
notice guards (through its clear-to-output arc and route). The notice must
follow by less than one receiving period. The guarded registers are the
request and acknowledge toggles, the Gray pointer bits and the level of the
opposite notice, because a reset that clears that level ends the opposite
notice's wait on the receiving side. The SDC's hold false path from the reset
ports leaves their early arrivals unset, so the check lifts it in its own
session.

After a front-end reset the FIFO takes no sample for a fixed count of
``fe_clk`` edges (``FE_RELEASE_EDGES``, 30, after the synchronizer's two),
so that software knows which sample is the first one taken. At the rated
clocks the notice's handshake ends inside that count, unless a core reset
falls in it. The core reset clears the core side of the notice, so the
handshake starts again after the core's release and can end past the count,
and the first sample taken then obeys the core reset's own allowance of 16
``fe_clk`` edges. The handshake also needs ``core_clk`` running. An assertion
checks on every run that, past the count, the notice stands no more than
eight ``fe_clk`` edges beyond the core's reset notice at the front-end side.
The handshake's restart ends at most five edges after that notice.

Two modes are signed off. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, all three clocks run at 40 ns (25 MHz), ``scan_en`` and
``test_mode`` are 1, and ``test_mode`` bypasses the reset synchronizers so
that the reset pins alone control the asynchronous resets.

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns on every clock in
both modes. Timing is signed off at ss_100C_1v60 (setup and hold) and
ff_n40C_1v95 (hold) with 5% derates, and 10% on the SRAMs, which have a
typical view only.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``fe_clk`` samples
     - ``core_clk``
     - 8 x 32 FIFO, Gray-coded pointers through two-flop synchronizers and
       two more registers
   * - APB request
     - ``core_clk``
     - Request toggle through ``srch_sync_bit`` and two more registers. Address
       and data are held stable while the toggle differs from the acknowledge
   * - core acknowledge
     - ``apb_pclk``
     - Acknowledge toggle through ``srch_sync_bit`` and two more registers.
       Read data is held stable
   * - each reset pin
     - its own domain
     - ``srch_reset_sync``
   * - reset notices
     - core and front end, core and APB, both ways
     - ``srch_reset_notice``: notice and echo through ``srch_sync_bit``

Every crossing is bounded by one core period (12.8 ns) with
``set_max_delay -ignore_clock_latency`` and has no hold check.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``srch_apb_bridge``
     - APB slave, toggle handshake to the core
   * - ``srch_regs``
     - Registers, status, counters, APB windows
   * - ``srch_sample_fifo``
     - 8 x 32 asynchronous FIFO, ``fe_clk`` to ``core_clk``
   * - ``srch_sample_writer``
     - Frame position, circular write pointer, pause and discard
   * - ``srch_sample_buf``
     - Four 512 x 32 macros; port 0 writes, port 1 reads an even and an odd
       sample each cycle
   * - ``srch_code_gen``
     - Scrambling-code generator with symbol jump-ahead and the lanes' replay
   * - ``srch_delay_line``
     - Shared sample delay line with the shadow bank
   * - ``srch_lane`` x LANES
     - Despreading of both antennas, 256-chip symbol sums, holding registers
   * - ``srch_energy``
     - Magnitude square, scaling and saturation, energy profile update
   * - ``srch_select``
     - Local maxima, 64 strongest, two delay-ordered candidate lists
   * - ``srch_estimator``
     - Per-path sums of y and y·yᴴ in the path store
   * - ``srch_solver``
     - Covariance, determinant, Newton reciprocal, weights and SINR
   * - ``srch_ranker``
     - Best twelve paths, finger records, valid/ready output
   * - ``srch_ctrl``
     - Job sequencer: trigger, wait, search, solve, records
   * - wrappers
     - ``srch_sram_512x32``, ``srch_sram_256x32``, ``srch_clock_gate``,
       ``srch_sync_bit``, ``srch_reset_sync``, ``srch_reset_notice``

``LANES`` in ``srch_pkg`` sets the size. It must be even and within 14 to 24,
which an elaboration check enforces.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - SB0 to SB3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2,048 samples. Sample position a (0 to 2,047) lies in SB0 (a even, a
       below 1,024), SB1 (a odd, below 1,024), SB2 (a even, 1,024 and up) or
       SB3 (a odd, 1,024 and up), at word (a mod 1,024) / 2
   * - EP
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Energy profile, word h: [15:0] antenna 0, [31:16] antenna 1
   * - PS0
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Word 4p + k: channel sum k of path p
   * - PS1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Word 4p + k: covariance sum k of path p

Read data appears after the falling edge of the macro clock, so each read has
half a period. Every macro input comes from a register and every macro output
goes straight into a register. The macros have a typical view only, so every
timing figure that involves them is an estimate.

Sample window
-------------

The sample buffer is a circular buffer of 2,048 samples. The writer gives
every sample that leaves the FIFO the next frame position and, unless paused,
writes it at the write pointer. Sample numbers below count written samples.

At the start of a search the window start t0 is placed on the latest pilot
symbol boundary (a frame position that is a multiple of 512) that lies at least
576 samples behind the write pointer W. With f the frame position of sample
W - 576 (the frame position of the next sample minus 576, modulo 76,800),

* t0 = W - 576 - (f mod 512), so t0 lies 576 to 1,087 samples back,
* the window's first symbol is K = floor(f / 512), 0 to 149, and its first
  chip is 256 K.

The search needs t0 to lie after the last pause, so it starts only when the
contiguous count is at least 1,088.

Segment s (0 to 3) reads samples t0 + 512 s to t0 + 512 s + 1,021. Reads
past that, which only hypotheses past 511 of a partial last batch would use,
are not made. While a
search runs, the writer may write sample p only if p < t0 + 512 F + 2,048,
where F is the number of segments whose reads have ended. Otherwise it pauses.
A paused writer discards the sample, counts it, and clears the contiguous
count, so a window never spans a pause.

Both bounds hold by construction, and assertions at the sample buffer's
macro ports check them on every run: no sample is read before it is written, and no
sample is overwritten before its last read.

* Reads. Batch b of segment s needs samples up to t0 + 512 s + b L + L + 509
  by its last chip, about 256 (b + 1) cycles into the segment. The writer
  gains 25 samples a batch (256 / 10.17) against the lanes' L of at most 24,
  so the closest approach is at the end of the first batch of segment 0. There
  the batch needs t0 + L + 509, while the writer, which started at least 576
  ahead, holds at least t0 + 576 + 26. The search needs a lead of L + 485
  samples, 509 at 24 lanes, against the 576 given.
* Overwrites. The writer's limit t0 + 512 F + 2,048 lies exactly one buffer
  length past the oldest sample still to be read, t0 + 512 F.

At 7.68 Msps and 12.8 ns, one sample takes 10.17 core cycles. After a pause,
1,088 contiguous samples take about 11,070 cycles.

Scrambling code
---------------

The code is the downlink scrambling code of 3GPP TS 25.213 (Spreading and
modulation (FDD)), section 5.2.2, for code number n (``CODE``). With the x
sequence x(i+18) = x(i+7) + x(i) and the y sequence
y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i), modulo 2, started from x(0) = 1,
x(1..17) = 0 and y(0..17) = 1, z(i) = x((i + n) mod (2^18 - 1)) + y(i) mod 2
and Z(i) = +1 if z(i) is 0, else -1. Chip i of the frame (0 to 38,399) is
C(i) = Z(i) + j Z((i + 131,072) mod (2^18 - 1)).

In the generator, bit k of each 18-bit register holds element i + k of its
sequence, so chip i has cI from x bit 0 and y bit 0, and cQ from the parity of
x bits 4, 6 and 15 and y bits 5, 6 and 8 to 15 (Z = +1 for a parity of 0).

The generator does not run in real time. At the start of a search it
advances x by n and both sequences by 256 K chips with constant GF(2) jump
matrices of 4,096, 256, 16 and 1 steps, one jump a cycle, in at most 77
cycles, and holds that state as the start of segment 0. The replay generator steps one
chip per cycle from the segment's start state, once for every batch. The state
after 256 steps is the start of the next segment. At symbol 150 (chip 38,400)
the generator reloads the frame start state (x stepped n times, y all ones),
so a window can span the frame wrap.

Search
------

Hypothesis h (0 to 511) is a delay of h half-chips after t0. For segment s,
antenna a and hypothesis h, the symbol sum is

    Y_a(h, s) = sum over c = 0..255 of x_a(t0 + 512 s + h + 2c) · conj(C(k))

with k = (256 (K + s) + c) mod 38,400, x_a = I + jQ of antenna a, and
conj(C) = cI - j cQ. Each product is (I cI + Q cQ) + j (Q cI - I cQ). The real
and imaginary parts of Y are 18-bit two's complement and never overflow.

Schedule
~~~~~~~~

For each segment, batches of L = LANES consecutive hypotheses (b L to
b L + L - 1) take 256 cycles each, one chip per cycle. The delay line takes an
even and an odd sample per cycle and holds L samples; lane j takes tap j. A
batch streams L + 510 samples. A shadow bank copies the line at chip L/2, when
it holds the next batch's first L samples, so only a segment's first batch
waits L/2 cycles to fill. Lanes move their sums into holding registers at the
end of each batch and start the next batch at once. Hypotheses past 511 in a
partial last batch are computed and discarded.

The search takes 4 x (ceil(512 / L) x 256 + L/2) cycles plus the code
set-up (9 to 77 cycles) and the pipeline's latency. At 16 lanes that is
32,800 cycles and about 100 more.

Energy profile
~~~~~~~~~~~~~~

For each antenna, e = Re(Y)² + Im(Y)² (unsigned, at most 34 bits for any
symbol sum that the search produces) and
e' = min(65,535, e >> ``energy_shift``). Segment 0 writes EP(h)_a = e',
later segments write EP(h)_a = min(65,535, EP(h)_a + e'). A search that is
aborted leaves the profile partly updated, and the energy profile window
shows it as it is.

Candidates
~~~~~~~~~~

After a completed search, E(h) = EP(h)_0 + EP(h)_1 (17 bits). Hypothesis h is
a local maximum when 1 <= h <= 510, E(h) > E(h-1) and E(h) >= E(h+1). The
64 maxima with the largest E are kept, and among equal E the smaller h. The
kept delays are written in increasing order into the inactive list, which
becomes the active list when the next search starts. A plateau gives one
candidate, a flat or all-zero profile gives none, and no two candidates are
adjacent.

A search that is aborted starts no selection, so the list that became active
when it started stays active for the next search. Setting ``enable`` empties both lists.

Path estimates
~~~~~~~~~~~~~~

During a search, for every active candidate p with delay d and every segment
s, each antenna's symbol sum is scaled to
y_a = clamp(Y_a(d, s) >> ``est_shift``, -16,383, 16,383) per component
(arithmetic shift). The path store accumulates over the four segments
(segment 0 writes, later segments add, in 32-bit two's complement):

.. list-table::
   :header-rows: 1

   * - Word
     - PS0
     - PS1
   * - 4p + 0
     - sum of Re y0
     - sum of Re(y0)² + Im(y0)²
   * - 4p + 1
     - sum of Im y0
     - sum of Re(y1)² + Im(y1)²
   * - 4p + 2
     - sum of Re y1
     - sum of Re y0 Re y1 + Im y0 Im y1
   * - 4p + 3
     - sum of Im y1
     - sum of Im y0 Re y1 - Re y0 Im y1

Solver
------

After the search, the solver takes the active candidates one at a time. All
shifts of signed values are arithmetic, bitlen(v) is the number of bits of
v >= 0 (bitlen(0) is 0), and LOAD is the register's unsigned 32-bit value. With a0, b0, a1, b1 the four PS0 words of path p, P0, P1, Cr,
Ci its four PS1 words, and LOAD the diagonal load:

.. code-block:: text

   r00 = 4 P0 - (a0² + b0²) + LOAD
   r11 = 4 P1 - (a1² + b1²) + LOAD
   u0  = 4 Cr - (a0 a1 + b0 b1)
   v0  = 4 Ci - (b0 a1 - a0 b1)

   sR  = max(0, bitlen(max(r00, r11, 0)) - 17)
   p = r00 >> sR    q = r11 >> sR    u = u0 >> sR    v = v0 >> sR

   D   = p q - u² - v², then 1 if below 1
   kD  = bitlen(D)
   m   = D >> (kD - 17) if kD >= 17, else D << (17 - kD)

   x   = SEED[(m >> 13) mod 8]
   twice:  t = (m x) >> 17;  e = 2^17 - t;  x = min(131,071, (x e) >> 16)

   g0r = q a0 - (u a1 - v b1)      g0i = q b0 - (u b1 + v a1)
   g1r = p a1 - (u a0 + v b0)      g1i = p b1 - (u b0 - v a0)
   sG  = least s >= 0 with every g >> s within [-2^17, 2^17 - 1]
   g'  = g >> sG

   qf  = a0 g0r' + b0 g0i' + a1 g1r' + b1 g1i', then 0 if negative

SEED holds 123,362, 110,376, 99,864, 91,181, 83,886, 77,672, 72,316 and
67,650 (the nearest integer to 2^20 / (8.5 + i)). m lies in [2^16, 2^17), and
x approaches 2^33 / m.

The SINR field is 0 when qf is 0. Otherwise, with kq = bitlen(qf),
qn = qf >> (kq - 17) if kq >= 17, else qf << (17 - kq), prod = qn x,
kp = bitlen(prod), mant = prod >> (kp - 11) and
E = kp + kq + sG - sR - kD - 34, the field is 0 if E + 32 < 1, 0xFFFF if
E + 32 > 63, and else (E + 32) x 1024 + (mant - 1024).

For each weight component c (g0r, g0i, g1r, g1i), wp = g' x. sW is the least
s >= 0 with every wp >> s within [-2,048, 2,047], the fields are wp >> sW,
and the exponent is Ew = sW + sG - sR - kD - 14. If Ew < -32 the fields are
shifted right by a further -32 - Ew and Ew is -32. Ew stays below 31
(sW <= 23, sG <= 20, kD >= 1), so no upper clamp is needed.

Every multiplier operand fits 18-bit two's complement: the PS0 sums lie
within 65,532 of zero, and p, q, u, v, m, x, e, g' and qn lie within -2^17 to
2^17 - 1.

The record's ``weight_exp`` is Ew and its weights are (w0_re, w0_im, w1_re,
w1_im) = (g0r, g0i, g1r, g1i) scaled so. With h the mean despread pilot
vector and R its residual covariance plus LOAD / 16 on the diagonal, the
weights stand for R⁻¹h and the SINR for hᴴR⁻¹h. The SINR is estimated
from four symbol sums, so it scatters from search to search and reads about
4 dB above the channel's SINR in median (the model's ``pccpch_interferer``
case).

Solver schedule
~~~~~~~~~~~~~~~

Six two-stage 18 x 18 multipliers are shared. Each path takes 23 cycles:
cycle 1 is the cycle in which the first read address is at the macros, and
the result is registered at the end of cycle 23. The next path starts one
cycle later.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1 to 3
     - Read PS0 and PS1 on both ports, one word a port in cycles 1 and 2
   * - 3 to 6
     - Eight covariance products, then r00, r11, u0, v0 and sR
   * - 7 to 10
     - Normalize by sR, three determinant products, D
   * - 11
     - Normalize D to m, seed
   * - 12 to 19
     - Two Newton iterations of two dependent products each; the twelve
       adjugate products, sG, the four quadratic-form products and the
       normalized qf run beside them
   * - 20 to 23
     - The four weight products and the SINR product, sW, then the fields

An assertion in ``srch_solver`` checks on every path that the result follows
the first path-store read within 24 cycles. 64 paths take 1,536 cycles.

Ranking
~~~~~~~

The ranker keeps the twelve paths with the largest SINR fields, the smaller
candidate index first among equal fields, and sends them in that order once
the solver has finished. The last record has ``last`` set.

Throughput
----------

One search is triggered per 0.667 ms slot, 52,083 core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at 16 lanes
   * - Search
     - 32,800 plus pipeline latency
   * - Selection, beside the solver
     - 1,101
   * - Solver, N paths
     - 2 to the first path-store read, then 24 a path (1,536 for 64)
   * - Ranking and records
     - 3 from the last result to the first record, 14 to the twelfth with
       ``fgr_ready`` high
   * - Writer refill after the search (1,088 samples)
     - about 11,070

From the search's last cycle (``search_done`` in ``srch_ctrl``) to the first
finger record, a job with N candidates takes exactly 24 N + 5 cycles, for N
from 1 to 64. The solver works through the active list, which the selection
of the previous job wrote, so the selection running beside it never delays
the first record, and ``fgr_ready`` can stall only the records after it. The
selection bounds only the end of the job. These figures come from run
latency-1 on release 1.3's RTL, with the bench's twelve runs and four cases
of 1 to 40 candidates generated from the reference model for the
measurement.

The writer can first pause at sample t0 + 2,560, so the next search can start
about 11,100 cycles after the search ends. At L lanes a slot holds one search
when the search ends at least that long before the next trigger: at 14 lanes
37,900 + 11,100 = 49,000 cycles, and at 13 lanes 40,800 + 11,100 = 51,900
leaves no room for the solver. The bench reports ``search_cycles``,
``slot_cycles`` and ``lanes``; the specification's goals are
search_cycles x lanes / 524,288 at most 1.05 and slot_cycles at most 52,083.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as high, long side south, sized
so that the synthesized netlist's cell and macro area fills 46% of the core.

.. code-block:: text

   north
   | ch |  SB0 (FS)   | ch |  SB1 (FS)   | ch |  EP (FS)   | ch |  spare   |
   | lane band: code gen, delay line, lanes -> energy, select, estimator, solver |
   | ch |  SB2 (N)    | ch |  SB3 (N)    | ch | PS0 (N) | ch | PS1 (N) | ch |
   | FIFO, sample writer |  ranker, finger out  |  APB bridge, registers    |
   south:  fe_* pins          fgr_* pins              apb_* pins

The sample buffers form two rows with the lane band between them, so that
every read port faces the delay line. The energy unit, selection, estimator
and solver sit at the east end of the band between EP and the path stores.
Every macro keeps a 60 um channel on each side, with soft placement blockage.
All signal pins are on the south edge: front end, then finger, then APB, west
to east.

Outline
~~~~~~~

The outline follows from the synthesized netlist at 14 lanes: 41,304 cells
of 0.476 mm2 and seven macros of 1.804 mm2, 2.280 mm2 in all (trial
placement, runs/trial_placement.rst). At 46% the core needs 4.957 mm2, and
at 1.6:1 that is 2,816.6 x 1,759.8 um. The floorplan script derives the
outline from the netlist in the same way, so it follows the netlist until RTL
freeze fixes it. The die adds the ring and its clearance, about 20 um on
every side (2,858 x 1,803 um in the first full sign-off).

The macro rows then fit as follows. The top row holds SB0, SB1 and EP
(683.1 x 416.5 um each) with four 60 um channels, 2,289 um in all, and the
lower row holds SB2, SB3, PS0 and PS1 (479.8 x 397.5 um each for the path
stores) with five channels, 2,626 um, against a core width of 2,817 um. The
two rows with a channel above and below each take 1,073 um of the 1,760 um
height, which leaves 687 um for the lane band and the south band.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b66161e, the last change to ``rtl/``. The
outline is fixed from the frozen netlist: 476,388 um2 of cells and
1,804,117 um2 of macros fill 45.99% of a core of 2,817.50 x 1,759.84 um
(4,958,349 um2), and the die is 2,857.98 x 1,803.36 um (5,153,967 um2). The
floorplan script uses these sizes unless a trial sets ``FLOW_OUTLINE=derived``.
After freeze, every RTL change names in its commit the report, review finding
or failing test that calls for it.

Timing margins
~~~~~~~~~~~~~~

Setup slack may fall from each stage of the flow to sign-off by less than
that stage's margin. The margins are held in ``blocks/eliasite_srch/margins.tcl`` and checked
on every full run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Derivation
   * - Placement
     - 1.19 ns
     - The clock-tree margin plus the tree's skew target of 0.25 ns, which
       ideal clocks do not see
   * - Clock tree
     - 0.94 ns
     - The global-route margin plus 0.3 ns for routes that detour around the
       macros and crowded bins
   * - Global route
     - 0.64 ns
     - 5% of the 12.8 ns period, the same as the correlation target, since
       no endpoint's estimate may move further than that from its extracted
       slack

Clock tree
~~~~~~~~~~

The core clock enters at ``core_clk`` on the south edge, at x = 1,394 um,
and clocks 8,872 registers and the 14 SRAM clock pins. About 8,150 of the
registers lie behind the RTL's 178 clock gates, the rest (the free
registers) take the clock straight from the tree. The tree is built by the
block's own script (``blocks/eliasite_srch/clock.tcl``), not by the tree
builder, and every register sits at the same depth:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - Root
     - clkbuf_16 at the pin
     - the lane band's tap, and the south band's through one clkbuf_16
   * - Tap
     - clkinv_16 at its band's centroid of gates and pads
     - 2 nodes (clkbuf_16) in the south band and 4 in the lane band, each
       of 4 band leaves
   * - Band leaf
     - clkinv_16
     - the clock gates and pads of its part of the band
   * - Gate or pad
     - sdlclkp_2 (one leaf) or _4, or a clkbuf_4, 8 or 16 pad
     - the register leaves of one gate, or up to 8 free leaves
   * - Register leaf
     - clkbuf_4, 8 or 16, by pin count and span
     - up to 28 register clock pins within 120 um

The bands are parted at the middle of the lower macro row. The lane band
lies 1,100 um north of the pin behind that row, so the trunk to its tap is
the longest wire of the tree. Each band's tree splits its gates and pads the
same number of times at the median of the longer side, so all branches have
one depth, with each cell at the centroid of what it drives. Both bands have
a level of nodes, although the south band's tap could drive its eight band
leaves itself. Up to release 1.2 the lane band had two nodes of eight band
leaves, whose nets of 1,000 to 1,400 um read up to 1.04 ns at the band
leaves' inputs against the 1.0 ns limit once the spare groups moved the
placement (run rc13), so from release 1.3 on it has four nodes of four. The
lane band's tap lies 1,100 um north of the pin, so the south band's tap
follows one buffer. The two bands' gates and pads then take the clock 2.30
and 2.36 ns after the pin on average, at ss_100C_1v60 on the flow's own
extraction (run sp9). The tap and the
band leaves are inverters, which keeps the clock's sense at the gates and
saves about a buffer's first stage on the two longest nets of each branch.
A pad is a buffer that takes the place of a clock gate ahead of the free
registers, so that free and gated registers see the same number of cells.

Before the leaves are cut, the flow splits every clock gate whose
registers spread over more than 250 um, or that clocks more than 48 of
them (``blocks/eliasite_srch/gate_split.tcl``). Each clone has the
original's enable, scan enable and clock, and takes the registers of one
region. A gate with more than two leaves at the end of a 250 um region
needed a repair buffer behind it, a stage more on its registers. The
script then moves each gate to the centroid of its registers and draws the
registers 60% of the way toward it, and the free registers 80% of the way
toward the centroid of their 300 um region, before legalizing. Left as the
placer put them, a gate's 17 registers spread over about 150 um, and the
leaves at the slew bound then held about eight pins each. A pad is first
sized by its count of leaves.

Sized by count alone, pads and free leaves brought the free registers to
their pins over 0.71 to 0.93 ns once the spare gates joined the band leaves
(runs sp1 and sp2), because a pad of one light leaf and a pad of
two full clkbuf_16 leaves differ by 0.45 ns. The routed repairs therefore
size each pad and free leaf, from clkbuf_1 to clkbuf_16, toward the median
free register on the extracted routes, take a cell near the median a size
down where it stays there, and put a clkbuf_2 ahead of a leaf that stays
0.25 ns early. Sizes are tried only in the direction that moves a cell's
registers toward the median, because clkbuf_16 leaves that slowed lone
registers cost 0.5 mW (run rc13), and only within the leaves' slew aim of
0.23 ns at ss_100C_1v60. The free registers then spread over 0.581 ns on the
flow's own extraction, with 675 tree cells (run sp11).

An SRAM clock pin that leads the registers capturing its read data by more
than 0.2 ns gets clkbuf_4 cells ahead of it, one for each 0.22 ns, and a pin
that trails them by as much is taken off its leaf onto the pad's net, so
that each stays within the flow's 0.3 ns of them, because each read has half
a period. The front-end and APB clocks (333 and 100 registers) are built by
the tree builder below their ports and gates.

The bounds follow from the 12.8 ns period and from sign-off's slew limit:

* Leaf slew. Sign-off allows 150 ps at the register pins at
  tt_025C_1v80. The leaves aim at 135 ps there, 10% below the limit. On
  sign-off's extraction the tt slew at a pin read 0.59 of its ss slew
  (276 ps against 0.47 ns in run t5), so the aim implies 0.23 ns at
  ss_100C_1v60. A leaf's count of pins and span are set from extracted
  ss slews against it: a clkbuf_16 with up to 24 pins within 100 um read at
  most 0.21 ns, a clkbuf_8 with 9 to 16 pins over 60 to 120 um 0.31 to
  0.34 ns, and a clkbuf_4 with 6 pins over 110 um 185 ps at tt (run x4). A leaf with more
  than 8 pins or wider than 100 um is therefore a clkbuf_16, a clkbuf_8 serves
  up to 8 pins within 100 um and a clkbuf_4 up to 8 within 50 um.
* Skew, 0.64 ns, is 5% of the period, taken as the arrival spread among the
  registers behind one clock gate or root net. Setup repair after the tree
  absorbs it, and hold repair at the fast corner covers it.
* Insertion delay, 4.0 ns at ss_100C_1v60, at the deepest register. The 5%
  late and early derates act on the part of the launch and capture paths
  that the two do not share. Below a third of the tree is unshared after
  pessimism removal, so a path loses at most 0.10 x 4.0 / 3 = 0.13 ns, a
  fifth of the 0.64 ns correlation budget. Release 1.1's tree reached 4.91
  ns, and its depth was padding to the slowest gates, not distance.
* Tree cells, at most 684: the buffers and inverters from the pin to the
  registers, the RTL's gates and their clones counted apart, half of the
  1,369 of release 1.1 by the same count (run release-1.1).
* The port budgets count from the mean arrival at the registers, so the rake
  block must deliver ``core_clk`` to its own registers at the block's mean
  insertion delay, which the integration notes give. Sign-off holds the
  registers on port paths within 0.5 ns of that mean.

Power grid
~~~~~~~~~~

The power grid is met4 vertical and met5 horizontal straps over met1 rails,
with a met4/met5 ring as the block's supply pins. Signals route on met1 to
met4. Static IR drop must stay within 3% per rail at 6 mW per SRAM macro.

Spare cells
~~~~~~~~~~~

From release 1.3 on, the block carries spare cells, so that a fix or a small
feature after tapeout needs new metal masks only. The flow places them at the
placement stage (``flow/spares.tcl``, with the block's settings in
``blocks/eliasite_srch/spares.tcl``) in groups on a grid over the
standard-cell regions. The regions follow from the macro rows and their 60 um
channels, and no group stands in a channel:

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Grid
     - Farthest point from a grid point
   * - South band
     - (20.2, 21.8) to (2837.7, 455.8)
     - 2 rows of 8, pitch 352.2 x 217.0
     - 206.8 um
   * - Lane band, to the path stores' east channel
     - (20.2, 992.3) to (2647.0, 1242.4)
     - 1 row of 8, pitch 328.4
     - 206.4 um
   * - East column
     - (2647.0, 455.8) to (2837.7, 1781.6)
     - 4 rows of 1, pitch 331.5
     - 191.2 um
   * - North-east corner, east of the energy profile
     - (2310.3, 1242.4) to (2647.0, 1781.6)
     - 2 rows of 1, pitch 269.6
     - 215.6 um

For each region the stage takes the count of rows and columns with the fewest
points that keeps every point of the region within 225 um of a grid point,
which leaves 25 um of the 250 um reach for a group's own spread. That gives 30
groups, and every logic cell has a group within 250 um.

Each group holds the cells below, about 16 logic gates with their own repair,
since a change in metal alone can neither add nor resize a cell:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - ``sdfrtp_1``, the design's scan flop with reset
     - 4
     - 125.1
   * - ``sdlclkp_1``, the spare clock gate
     - 1
     - 18.8
   * - ``buf_4``
     - 2
     - 15.0
   * - ``dlygate4sd3_1``, hold delay
     - 2
     - 20.0
   * - ``inv_2``, ``nand2_1``, ``nor2_1``
     - 3 each
     - 33.8
   * - ``a21oi_1``, ``o21ai_1``, ``mux2_1``
     - 2 each
     - 42.5
   * - ``xor2_1``
     - 1
     - 8.8
   * - ``diode_2``
     - 4
     - 10.0
   * - ``conb_1``, tie cells
     - 2
     - 7.5
   * - Group
     - 31
     - 281.5

The 30 groups take 930 cells and 8,446 um2, within the spare budget of
10,000 um2. Every spare cell and net is named ``spare_gNN_...``, and the checks
and the tree script treat that pattern apart.

Every data, scan and reset input of a spare is tied inactive by its group's
tie cells, and every output is open. The spare flops sit behind the spare
gate, whose ``GATE`` and ``SCE`` are tied low, so they draw no clock power. The
gate's clock pin is on the core clock from the placement stage, so no check
sees an unclocked gate. In the tree stage it hangs on a band leaf like any
other gate, and drives its four flops with no leaf buffer, so the tree gains
no cells. The spares are in no scan chain and are kept from repair, resizing
and removal.

The nearest group alone carries 4 flops, 16 gates, 2 buffers and 2 delay
cells. A change of about 4 flops and 20 gates with its repair takes the rest
from the next group, at most one grid pitch (352 um) farther. A change of the
1.1 floor's size (89 cells before repair and 172 after) is beyond a
metal-only change and needs a new base.

A metal-only change uses the spares as follows:

* To enable spare flops, rewire the gate's ``GATE`` from the low tie to the
  change's enable, or to the group's high tie for a free-running register,
  then wire ``D`` and ``Q``. ``RESET_B`` moves from the high tie to the core
  domain's reset net where the register needs a reset. The flops stay out of
  the scan chains.
* To protect a long new net against the antenna rules without new diodes,
  wire one of the group's ``diode_2`` cells to the gate end of the net, or
  break the wire up to a higher layer near the gate.
* To fix hold, route the path through the group's ``dlygate4sd3_1`` cells,
  and use the ``buf_4`` cells to drive long new wires within the slew limit.

Release 1.3.1: software abort
------------------------------

Release 1.3.1 adds the software abort of a job that waits for samples
(``CMD[1]``) and reads revision 2 in ``CAP``. The interface page ("Software
abort") gives what software sees. The change is made in metal alone on release
1.3's signed-off layout, with spare cells, and release 1.3's sources stay as
they are: the RTL, model and testbench changes are patches in ``eco/abort/``,
which ``make change-sources`` applies to a copy under ``build/abort/src``.

Control
~~~~~~~

The job sequencer keeps its four states. The abort reaches it through
``timing_valid`` alone, so the change adds no register and no state:

.. list-table::
   :header-rows: 1

   * - Transition
     - Release 1.3
     - Release 1.3.1
   * - Idle to waiting
     - trigger, ``enable`` and ``timing_valid``
     - unchanged
   * - Waiting to searching
     - contiguous count at least 1,088, no front-end reset
     - the same, and ``timing_valid`` is 1
   * - Searching to finishing, finishing to idle
     - end of the search, end of the selection, solver and records
     - unchanged
   * - Waiting or searching to idle (aborted)
     - ``timing_valid`` is 0
     - unchanged

The registers decode the abort in the cycle of the accepted ``CMD`` write,
from the same address and write strobe as the trigger, with bit 1 and
``waiting``. In the sample writer the abort clears ``timing_valid`` at the
next edge, after a ``FRAME_POS`` write and beside the front-end reset's clear.
The existing abort then takes the engine to idle one cycle later, and
``aborted`` is set as ``busy`` falls. The begin term's new condition keeps a
search from starting in the cycle after the clear. Where the write meets the
cycle in which the search begins, the search starts and is aborted in the next
cycle, as with a front-end reset.

Gates in spare cells
~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized only as the equivalence reference. The routed
layout gets the same function from 14 spare cells, 12 of group 14 and 2 of
group 15, which ``eco/abort/spares.csv`` lists with each pin's old and new
net and the reason. ``flow/spare_query.py`` picks each spare as the nearest
free one of its cell to the pins of the nets that it joins, and checks that
the table holds those.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Joins
   * - Abort decode: address, write data bit 1, accepted write and
       ``waiting``
     - 3 ``nor2_1``, 2 ``nand2_1`` and 2 ``a21oi_1`` (one as a two-input
       NOR, one as a two-input NAND), group 14
     - the trigger decode's term for address bits 0 and 1 both high, its
       term for bit 2 high and bit 3 low, the copies of bit 1 (inverted) and
       bit 3 that feed it, its high address term, write data bit 1, the
       trigger's write strobe and ``waiting``
   * - ``timing_valid`` as its next-state logic sees it, and its complement
     - a ``mux2_1`` and an ``inv_2``, group 14
     - ``timing_valid``, the two gates of its next-state logic
   * - Begin term qualified by ``timing_valid``
     - a ``mux2_1``, group 14
     - one input of the begin term's AND
   * - Read data bit 24 without the CAP term
     - the high output of a ``conb_1``, group 14
     - the CAP input of the bit's NAND
   * - Read data bit 25 with the CAP term, at its register
     - a ``mux2_1`` and the high output of a ``conb_1``, group 15
     - the bit's next value and the CAP read term
   * - Antenna protection of write data bit 1
     - a ``diode_2``, group 14
     - write data bit 1

Group 14 keeps 6 free gates, 2 buffers, 2 delay cells, its flops and three
diodes, and group 15 keeps 15 free gates.

Three first choices failed and are recorded in the change's run record
("Release 1.3.1: software abort").
Decoding the address from the trigger decode's own terms loaded two
``nor2_1`` outputs past the 1 ns slew limit, so the decode reads the address
buffers. Taking the CAP term into bit 25 at its read multiplexer needed wire
from a weak driver, or from shared select lines, over about 220 um to the
nearest group, which broke the slew limit as well, so the term is added at the
bit's register, whose own driver is strong. Address bits 0 to 2 taken from
their buffered nets loaded the list read's critical path, which runs from
those bits through an adder to ``u_regs.list_data``. That cost 0.050 ns of
setup at sign-off and took the endpoint's routed estimate 0.674 ns from
sign-off, over the 0.64 ns target. The decode now reads no address net of
that path: it takes the decode's two-bit terms that an ``and2_1`` drives, and
the inverter copies of bits 1 and 3 that feed the trigger decode. The
decode's ``nor2_1`` terms cannot take the branch to group 14 within the slew
limit.

Metal-only stage
~~~~~~~~~~~~~~~~

``make change-final`` copies release 1.3's final layout, after its ECO stage
and with its fill, to ``build/abort/start/eliasite_srch_1.3.*`` and runs the
flow library's metal-only stage on that copy into ``build/abort/flow``:

#. ``flow/metal.tcl`` stops on a spare that is not free or on a pin that is
   not on the net that the table expects, then rewires the pins. A net that
   loses a pin has its wires taken off where they lie on met1 to met3, and is
   cut back from the lost pin to its first wire on met4 otherwise.
#. ``flow/metal_route.tcl`` reads that layout in a session of its own, turns
   every other net's wires into special wiring, blocks met4 around the change
   but for the joined nets' own met4, and routes the change's new nets and the
   new branches of the joined nets on met1 to met3.
#. ``flow/metal_splice.py`` merges those nets into the layout. It stops on a
   joined net that lost a wire of its own and on new wire off the change's
   layers.
#. ``flow/metal_final.tcl`` stops on a wiring fault, a rule violation or an
   antenna violation, extracts and times the layout, and writes it.

The stage adds, removes, resizes and moves no cell and runs no repair. The
cut-back net keeps its old route, which now ends at the met4 wire that it may
not change, so its dead ends are the only wiring faults that the stage allows.

Release 1.3.2: held APB access
------------------------------

Release 1.3.2 is release 1.3.1 with one change of function: an APB access
whose access phase the master held through an APB reset is refused with
``apb_pslverr`` and not carried out, because the core may already have
carried it out before the reset (interface page, "Resets"). Before, the
bridge started such an access again once the core had seen the reset, so a
write could take effect twice. The release also corrects the release-count
assertion of the sample FIFO (section "Clocks, resets and modes"), which has
no gates. It is made in metal alone on release 1.3's layout, as 1.3.1 was,
and it carries 1.3.1's abort: ``eco/resets/change.mk`` applies 1.3.1's
patches from ``eco/abort/`` and then its own from ``eco/resets/``, and its
spare table holds 1.3.1's rows followed by its own.

Bridge
~~~~~~

The bridge leaves reset two ``apb_pclk`` edges after ``apb_presetn`` rises,
through its reset synchronizer. It gains three APB-domain registers: two
without a reset that keep ``apb_penable`` from the two edges before
(``penable_delay``), and ``settled``, which the APB reset clears and which is
set at the first edge out of reset unless an access is ``held``. ``held`` is
an access phase (``apb_penable`` high) before ``settled`` is set, with
``apb_penable`` also high at the two edges before, so its access phase was
under way before the bridge's reset ended. An access whose setup phase came
after ``apb_presetn`` rose shows ``apb_penable`` low at one of those edges and
is served as before. ``held`` joins the core's reset notice in the refusal
term, so a held access is answered with ``apb_pslverr`` and read data 0 at
the first edge out of reset, without a request to the core. The
``apb_penable`` of another slave's access phase can also set ``held``, but
without ``apb_psel`` it starts nothing.

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.3.1
     - Release 1.3.2
   * - Refusal
     - start and the core's notice
     - start and (the core's notice or ``held``)
   * - Acceptance
     - start without the core's notice
     - start without the core's notice and without ``held``
   * - Start
     - select not yet answered, while the APB reset's notice has ended or
       the core's notice stands
     - the same, or while ``held``

Gates in spare cells
~~~~~~~~~~~~~~~~~~~~

The change takes 12 spare cells, 11 of group 06, near the APB pins, and one
``nand2_1`` of group 07, near the bridge.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Joins
   * - Input buffer of ``apb_penable``, which had no load before
     - a ``buf_4``, group 06
     - the pin
   * - ``apb_penable`` at the two edges before
     - a ``dlygate4sd3_1`` and two ``sdfrtp_1`` with ``RESET_B`` kept tied
       high, group 06
     - the buffered ``apb_penable``, through the delay cell, which mends
       hold at ff_n40C_1v95, and an ``apb_pclk`` leaf of the bridge in place
       of the group's gated clock
   * - ``apb_penable`` low at one of those edges
     - a ``nand2_1``, group 06
     - the two registers
   * - ``held``
     - two ``mux2_1`` with ``A1`` tied low, group 06
     - the buffered ``apb_penable``, ``settled`` and the term above
   * - Antenna protection of ``apb_penable``
     - two ``diode_2``, group 06
     - the wire from the pin to its buffer
   * - ``settled`` and its next state
     - an ``sdfrtp_1`` and an ``inv_2``, group 06
     - the APB reset after its synchronizer and test-mode mux, and the same
       ``apb_pclk`` leaf
   * - Refusal's input, high while the core's notice stands or ``held``
     - a ``nand2_1``, group 07
     - the complement of the core's notice and the next state of ``settled``
   * - The bridge's terms
     - none
     - the refusal's input on the start, refusal and acceptance gates, and
       the acceptance on ``busy``'s and the request toggle's next state

The three registers are in no scan chain, as no spare flop is.
``flow/spare_query.py`` counts a port's pin among a net's pins, so that the
cells that take ``apb_penable`` stand near the pin and the wire from the pin
stays short. Seven first choices failed and are recorded in the change's run record
("Release 1.3.2: held APB access").

Test
----

Full scan in ten chains, each in one clock domain and stitched by placement:
chains 0 to 7 in the core domain, 8 in the APB domain and 9 in the front-end
domain. No chain ends on the first stage of a synchronizer. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells inside ``srch_clock_gate``, with
``scan_en`` on SCE, at every register group with a load enable.

Sign-off
--------

The machine's ``signoff`` command signs off the level. It checks the bench
on the RTL and on both netlists, coverage and mutants, equivalence,
crossings, timing in both modes at every corner with extracted parasitics,
the layout, IR drop, DRC and LVS. The project's own checks (``make checks``)
cover the rest. ``make signoff`` builds release 1.3's layout as the start,
signs off release 1.3.2's changed layout with
``signoff/eliasite_srch_resets.toml``, which includes the specification's
limits, and runs the checks on it (``make change-checks``). ``make
signoff-base`` signs off release 1.3's own layout with
``signoff/eliasite_srch.toml`` and runs the same checks on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - ``check-scan``
     - Each of the ten chains shifts a pattern through the routed netlist in
       exactly its length
   * - ``check-reset``
     - No control output is unknown after reset, in a four-state simulation
       of the RTL, the synthesized netlist and the routed netlist with its
       spare cells
   * - ``check-correlation``
     - The routed estimate lies within 0.64 ns of extracted slack on the 500
       worst endpoints
   * - ``check-margins``
     - Setup slack falls from each stage to sign-off by less than its margin
   * - ``check-clocks``
     - Starting utilization, skew under one gate and insertion delay per
       clock, and the core tree's cells, gates, sinks and levels against the
       bound of 684 tree cells
   * - ``check-reset-domains``
     - A flop's asynchronous clear or preset is reached by its own domain's
       reset pin and no other, in the synthesized netlist
   * - ``check-reset-notice``
     - Each reset notice reaches its synchronizer less than one receiving
       period after every toggle, pointer and echo that it guards, at both
       corners; ``check-reset-notice-bad`` shows it failing on a notice
       route slowed in the parasitics and on a guarded register that the
       layout lacks
   * - ``check-spares``
     - The routed layout's spare groups: count and area within 10,000 um2,
       every output open, every input on its own group's ties or clock, no
       spare in a macro channel or a scan chain, and every logic cell within
       250 um of a group
   * - ``check-spares`` of a change (``make change-checks``)
     - On a changed layout, each spare of the change's table joined as the
       table lists, every other spare and every other pin of a logic cell
       named in the table as in the base layout, and every logic cell still
       within 250 um of a group with free cells
   * - ``change-masks`` (in ``make change-checks``)
     - The changed GDS differs from the base's on mcon, met1, via, met2,
       via2 and met3 alone, every layer compared cell by cell and flat over
       the top's contacts that differ; ``change-masks-bad`` shows it failing
       on a met4 change, on a change that drew nothing and on a contact pad
       that changes the local interconnect
   * - ``change-equiv`` (in ``make change-checks``)
     - The equivalence checker proves the changed layout's routed netlist
       equal to the patched RTL
   * - ``change-hand-mutants``
     - The patched bench's four abort cases fail on two hand mutants of the
       patched RTL: the abort decode tied off, and the search's begin term
       without ``timing_valid`` (not in ``make signoff``: two builds of the
       bench, about 25 minutes each)
   * - ``change-stage-faults``
     - The metal-only stage stops on a spare that is not free (the stage run
       again on its own result) and on a pin that is not on the net that the
       table expects
   * - ``check-spare-clock-faults``
     - The clock tree stage stops on a spare gate renamed out of the spare
       pattern: in the gate split, in the tree script, and, without the keep
       marks, in the stage's constraint check

The block is flat, so flat timing across a hierarchy does not apply and has
no check.
