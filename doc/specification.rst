======================
ERIE-FCE specification
======================

ERIE-FCE emulates four independent multipath fading channels for a wireless test-set baseband chip. Each channel takes
complex 16-bit samples on its own converter clock, delays them along ``PATHS`` paths, multiplies every path by a
slowly varying complex fading gain and returns the sum on the same clock. The fading gains are made once, in the top.
Gaussian noise is shaped by a Doppler filter and then interpolated 16 times by a second filter, and both filters run as
biquad sections on one time-shared engine. Each channel lifts its gains to the sample rate with two CIC interpolators.
The method is the one of "A Single FPGA Filter-Based Multipath Fading Emulator" (sections II and III), at the sizes
given here.

You drive the block through in-band packets on a 32-bit valid/ready port. The ports, the packets and the channel
registers are given in the ERIE-FCE interface document. This document says what the block computes, bit for bit, and
how it is clocked, reset, scanned and placed.


Levels and units
================

The design has two levels. The channel partition ``fce_channel`` is hardened once and placed four times, as ``u_ch0``
to ``u_ch3``, in the top ``erie_fce``. Both levels read ``PATHS`` and the other shared numbers from the package
``fce_pkg``, and no instance overrides them. Every SRAM, clock gate, clock mux and synchronizer is instantiated through
its wrapper (``fce_sram_256x48``, ``fce_sram_256x32``, ``fce_clock_gate``, ``fce_clock_mux``, ``fce_sync`` and
``fce_reset_sync``).

.. list-table:: Units
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Unit
     - Contents
   * - erie_fce
     - packet receiver
     - packet decode, coefficient writes, profile and seed registers, configuration buses (``fce_packet_rx``)
   * - erie_fce
     - noise lanes
     - two lanes (I, Q) with one 96-bit LFSR state per channel and lane (``fce_noise``)
   * - erie_fce
     - biquad engine
     - job scheduler, two 24x18 MAC lanes, round and saturate, three 256x48 SRAMs (``fce_engine``)
   * - erie_fce
     - gain distributor
     - credits, stop latch, gate sequencing, gain buses, ``pkt_status`` (``fce_gain_dist``)
   * - erie_fce
     - capture retimer
     - 129-bit capture bus, two ``clk_bus`` stages (``fce_capture_retimer``)
   * - erie_fce
     - clocking
     - scan clock muxes, core and bus reset synchronizers (``fce_top_clocking``)
   * - fce_channel
     - channel clocking
     - stop detector, root clock gate, scan clock muxes, channel reset synchronizers (``fce_ch_clocking``)
   * - fce_channel
     - elastic buffers
     - input and output buffers, 8 x 32 bits, Gray pointers (``fce_async_fifo``)
   * - fce_channel
     - gain interpolators
     - two cascaded order-2 CIC interpolators for I and Q, time-shared over the paths, gain buffers
   * - fce_channel
     - delay line
     - four 256x32 banks, write pointer, fill count, read addresses
   * - fce_channel
     - Farrow and tap
     - cubic Farrow filter, complex tap gain, path accumulator, output rounding
   * - fce_channel
     - configuration
     - delay, fraction, shift, line-of-sight and rate registers

The plan estimated 12,000 cells for the top's own logic and 18,000 for each partition, 84,000 in all. Synthesis gives
far more. The counts below leave out buffers, because the floorplan removes the mapper's buffers and placement
buffers again from wire lengths.

.. list-table:: Cells without buffers at PATHS = 4, latest synthesis
   :header-rows: 1
   :widths: 50 20 30

   * - Level
     - Cells
     - Flip-flops
   * - fce_channel, each of four
     - 29,962
     - 4,184
   * - erie_fce, own logic
     - 24,233
     - 3,630
   * - total
     - about 144,000
     - 20,366

Each partition also holds its four 256x32 banks, and the top its three 256x48 SRAMs.


Path count and throughput
-------------------------

A sample period is ``2 x PATHS + 4`` core cycles, so a channel sustains 140 MHz / (2 x PATHS + 4). The locked goal
``bench_channel_msps`` >= 8.75 allows at most six paths. ``PATHS`` was set after the first synthesis of both levels at
four, five and six paths.

.. list-table:: Path count, first synthesis (cells without buffers)
   :header-rows: 1

   * - PATHS
     - Cycles per sample
     - Sustained rate (MS/s)
     - Partition cells
     - Top cells
     - Total cells
   * - 4
     - 12
     - 11.67
     - 29,799
     - 21,770
     - about 141,000
   * - 5
     - 14
     - 10.00
     - 32,716
     - 22,080
     - about 153,000
   * - 6
     - 16
     - 8.75
     - 34,513
     - 22,266
     - about 160,000

Every total is above the planned 84,000, and four paths comes nearest, so ``PATHS`` is 4. Eight paths would give
20 cycles and 7.0 MS/s, below the goal. The cycles and rates in the table are derived from the formula, and the cell
counts were measured. At four paths a sample period is 12 cycles (85.7 ns) and a channel sustains 140 MHz / 12 =
11.67 MS/s. The workload run measures 11.667 MS/s on every channel (``FIGURE channel_msps``).

Every other figure in this document that depends on ``PATHS`` is given at four paths and is derived, unless it is
marked as measured.


Fading generation
=================

Memories
--------

The engine uses three ``fce_sram_256x48`` macros: the I state, the Q state and the coefficients. A state word holds
``{w1[23:0], w2[23:0]}`` of one section of one path, at address ``gp x 8 + s``. Here ``gp = c x PATHS + p`` is the global
path index of path ``p`` of channel ``c``, sections 0 to 3 are the Doppler filter and 4 to 7 the interpolator. At four
paths 4 x PATHS x 8 = 128 of the 256 words are used. After a chip reset the engine clears all 256 words of both state
SRAMs, one word a cycle, before it starts any job.

The coefficient SRAM holds eight profiles of eight sections, two words a section, so 128 words are used. The address
and record layout are those of the COEF packet. The coefficient SRAM is never cleared, so you load the profiles you use
before you start a channel. The section counts ``nd`` and ``ni`` of each profile and the profile of each path are held
in flip-flops. Each profile's counts are written through a fixed field of their own, selected by comparing the
address. A write at a variable bit offset becomes a shift by a negative amount in the synthesized netlist, which
Verilator simulates as a right shift.


Noise lanes
-----------

Each lane is a sum of twelve LFSR uniforms, as in "A Single FPGA Filter-Based Multipath Fading Emulator" (section
III-A). The lanes keep a 96-bit state ``S`` per channel and lane in flip-flops. One LFSR step is::

   nb = S[95] ^ S[93] ^ S[48] ^ S[46]
   S  = {S[94:0], nb}

A draw applies 96 steps and then reads twelve signed bytes from the new state::

   u_k = signed S[8k+7:8k]           k = 0 .. 11
   sum = u_0 + u_1 + ... + u_11      range -1536 .. 1524
   x   = sum <<< 8                   signed 24-bit

The I and Q lanes always draw together, so one draw gives one I and one Q value. Only the Doppler jobs of a channel
draw from its state, in that channel's job order. The default seed of channel ``c`` and lane ``l`` (0 for I, 1 for Q)
is::

   {16'hACE1 ^ {12'd0, c[1:0], l, 1'b1}, 80'h5A5A_3C3C_9696_0F0F_1234}

The 96-step leap is one XOR network, and the twelve-byte sum would follow it in the same cycle, which does not fit the
core period. The lanes therefore keep each state, and each seed register, one leap ahead, and a draw takes its value
from the stored state while it stores the next leap. Every cycle, each stored state's twelve bytes are reduced in a
carry-save tree to a sum row and a carry row, which are registered. A draw then only selects its channel's two rows
and adds them into the output register, which holds the value from the cycle after the request.

The rows trail their state by one cycle, so no channel may be drawn in the cycle after a draw or a reload moved its
state. An assertion in ``fce_noise`` holds this. The engine meets it, because draws are issued in the first cycle of a
5-cycle slot and a reinitialization loads the seeds before the channel's credits return.

A SEED packet is staged in the lanes before it is leapt, so that no long wire from the packet receiver at the west
edge lies on the leap's path. The lanes register the seed and its decoded channel and lane, and the leap runs from
that local register into the seed register. Count the cycle in which the packet's last data word transfers as cycle 0.
The receiver's write strobe is in cycle 2, the stage loads at the end of cycle 2, the seed register at the end of
cycle 3, and the live state at the end of cycle 4.

A seed write can meet a draw of its channel in any cycle. The live state therefore takes the seed register a second
time at the end of cycle 5, ahead of any draw. A draw in cycle 5 still reads the rows of the old state, so it returns
the next old value, and the second load keeps it from leaping the new seed. Every draw up to cycle 5 returns the old
sequence, and every draw from cycle 6 follows the new seed from its first value. The other lane of the channel is not
affected.


Biquad section
--------------

Coefficients are signed Q2.16 (18 bits, value / 65,536). The I and Q lanes run the same section with the same
coefficients. For input ``x`` and state ``{w1, w2}`` a section computes, in signed arithmetic::

   acc  = g*x - a1*w1 - a2*w2                     48 bits, 18x24 products
   w    = sat24((acc + 2^15) >>> 16)
   acc2 = acc + b1*w1 + b2*w2
   y    = sat24((acc2 + 2^(15+sh)) >>> (16+sh))
   {w1, w2} := {w, w1}

``sat24`` limits to [-2^23, 2^23 - 1]. The accumulator cannot wrap, because five 42-bit products need at most 45 bits.
The leading coefficient of the numerator is one, so ``y`` is ``w + b1*w1 + b2*w2`` before rounding, scaled down by
``2^sh``.


Jobs
----

A job makes one interpolator output for one path. Job ``j`` of path ``p`` of channel ``c`` counts that path's jobs since
the channel's last reset or reinitialization. It runs as follows, for I and Q alike::

   doppler = ((j + c*PATHS + p) mod 16 == 0)
   if doppler:  x_d  = next noise draw of channel c
                x_i  = output of Doppler sections 0 .. nd-1 run in order on x_d   (x_d when nd = 0)
   else:        x_i  = 0
   y_out = output of interpolator sections 4 .. 4+ni-1 run in order on x_i       (x_i when ni = 0)
   gain  = y_out[23:6]                                                            signed 18-bit

The output ``y`` of one section is the input ``x`` of the next. The profile is the path's PATH_PROFILE value, and
``nd`` and ``ni`` are that profile's section counts. Gain entry ``g[k]`` of a path (the ``k``-th entry that its channel
consumes) is zero for ``k`` = 0 and the gain of job ``k - 1`` for ``k`` >= 1.

The jobs of one channel run in a strict order: path 0 job ``j``, path 1 job ``j``, up to path ``PATHS - 1`` job ``j``,
then path 0 job ``j + 1``. The scheduler keeps the next path and its job count for each channel. A channel is eligible
when that path has a credit and the channel is allowed (started, not gated or gating, not stopped and not
reinitializing). Eligible channels are served round robin. Because no channel's jobs are reordered and each channel has
its own noise state, a channel's gains depend only on its own job count, configuration and profiles. That keeps the
running channels sample-exact while another one is stopped, gated or restarted.

The Doppler condition staggers Doppler jobs over the global path index. At four paths the 16 global paths take the 16
phases of the condition one each, so while the channels run in step exactly one Doppler job falls in each round. A
channel's paths have consecutive phases, so a restart can put at most one Doppler job per channel, four in all, into
one round.


Engine pipeline
---------------

A section is five multiply-accumulates per lane. Two jobs on different paths are interleaved in alternate 5-cycle slots,
so each multiplier is busy every cycle. The multipliers have registered inputs and two stages, because a 16x16 product
alone takes 6.8 ns at the slow corner. The 48-bit accumulate, an add and a select, is one cycle and is never pipelined.
Each MAC lane selects its accumulator restart from a register of its own, loaded in the same cycle as the engine's
phase counter, so neither accumulator waits for a phase decode shared by both lanes.

.. list-table:: Section timing, edges counted from the state read
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 0
     - state SRAM samples the read address
   * - 1
     - read data registered next to the SRAM pins, with no logic between (clock-to-output is 5.3 ns at the slow corner)
   * - 2
     - operand register (state, coefficient or section input)
   * - 3, 4
     - multiplier stages
   * - 5 to 9
     - five accumulations (``w`` complete at 7, ``y`` at 9)
   * - 8, 9
     - ``w`` rounded and written to the state SRAM
   * - 10
     - ``y`` rounded and saturated
   * - 11
     - ``y`` is the operand of the next section

Both roundings (``w`` and ``y``) test the range without waiting for the rounded sum. With ``t`` the bits of the
halved value from the state's sign bit up and ``c`` the carry that the rounding brings into them, the result fits 24
bits when ``t + c`` is 0 or -1; rounding cannot change the sign of a value out of range, so the input's sign selects
the limit, and only the 23 bits below ``t`` wait for the increment. The first form, a range test on the rounded sum,
mapped to 37 levels from the accumulator to the state write and missed setup by 0.742 ns on the extracted top
(top-final2). The change keeps every cycle and value: the MAC lane before and after it was proven sequentially
equivalent (``scripts/mac_equivalence.sh``, run top-round1).

A result reaches its state 9 cycles and the next section 11 cycles after the state read, inside the 12 that the
requirements allow. Reads and writes of the single-port state SRAMs fall in different cycles of each slot. A Doppler job
requests its noise draw in the cycle between edges 0 and 1 of its first section, and the drawn value is that section's
input at edge 2.


Engine load
-----------

A job is 4.25 sections on average (four interpolator sections, and four Doppler sections every 16th job), which is
21.25 cycles. A path consumes one gain every ``R1 x R2`` samples, and ``R1 x R2`` is at least 64, so each path needs a
job at most once per 64 x 12 = 768 core cycles. A round takes 20 cycles per path plus 20 per Doppler job. The worst
round has one Doppler job from every channel at once, which a restart can cause, followed by the pipeline tail (11
cycles) and one channel's reinitialization (``8 x PATHS`` = 32 writes). After a chip reset the state SRAM clear (256
cycles) comes first. Because a chip reset counts as a stop, all four channels are then reinitialized one at a time,
each in 34 cycles (a cycle to select the channel, its 32 writes and a cycle to report done), before the last
channel's first round, which holds one Doppler job (global path 0).

A channel's first gain after the preloaded entry is needed 64 sample periods after its first sample period, and that
period starts some time after the core reset. At 40 MHz the channel's toggle is first seen about 12 core cycles after
the core reset releases, ``rst_ch_n`` releases two ``clk_ch`` edges (7 core cycles) later, and the first sample crosses
the input buffer in about 3 more, so the need falls about 22 cycles later than 768.

.. list-table:: Engine load at four paths, derived
   :header-rows: 1
   :widths: 45 15 40

   * - Case
     - Core cycles
     - Derivation
   * - average load
     - 44 %
     - 16 x 21.25 / 768
   * - worst round, tail and reinitialization
     - 443
     - 16 x 20 + 4 x 20 + 11 + 32
   * - clear, four reinitializations, first round and tail after a chip reset
     - 743
     - 256 + 4 x 34 + 16 x 20 + 20 + 11
   * - first gain needed after the preloaded entry
     - 768
     - 64 x 12
   * - the same after a chip reset, from the core reset's release
     - about 790
     - about 22 + 64 x 12

Both worst cases end before the first gain after the preloaded entry is needed. After a chip reset the margin is
about 47 cycles (743 against about 790), and the worst round leaves 325. These figures are derived and not
measured. The full-rate run resets the block with every channel at the full rate, ``R1 x R2`` = 64 and four Doppler and
four interpolator sections on every path, and no input sample is dropped.


Reinitialization
----------------

The gain distributor asks the engine to reinitialize a channel after every stop, rate-change restart and chip reset.
The engine lets the channel's jobs in flight finish without writing state and without delivering gains. It then writes
the ``8 x PATHS`` state words of each lane to zero in free SRAM cycles, loads the channel's noise states from its seed
registers, sets the channel's job counts and next path to zero, and reports the reinitialization done.


Gain delivery and credits
-------------------------

Each partition holds a two-entry gain buffer per path. After any channel reset the buffer holds one zero entry
(``g[0]``). The gain distributor keeps a credit count (0 to 2) per path. A job issue takes one, and a change of the
path's consume toggle returns one. The gain bus to each partition is registered and point to point, one gain per cycle.
The consume toggle is a level that flips once per consumed entry, never a pulse, because the partition's clocks can
stop in the middle of a pulse. The toggles are kept through stops, gates and restarts, and only the core reset
``rst_core_n`` clears them, so a channel reset makes no change that the top would have to discount.

Every rising ``sts_stopped`` sets the channel's restart latch, and a chip reset counts as a stop. The latch holds the
credits at zero and requests the reinitialization. It also catches stops only just longer than the detection time,
which would otherwise restart the channel before its fading state is reinitialized. The top treats the channel as
stopped for a window of the stop flag and the two cycles after it falls, which cover the release of the partition's
datapath reset. Credits come back when the reinitialization is done and the window has closed. Each path then has one
credit plus one for every consume change seen after the window, at most two. A path therefore never has more than two
gains outstanding, and its gain buffer never overflows.


Channel datapath
================

Sample period
-------------

The core side starts a sample period only when all of these hold:

* the channel is started (by its START packet),
* the input buffer is not empty,
* the output buffer can take every sample in flight,
* and, if the sample needs a new gain (``n mod (R1 x R2) == 0``), every path's gain buffer is not empty.

The output is then a function of the accepted input samples alone, whatever the timing. For the output condition the
core side counts the samples between their start and their push into the output buffer. A period starts only while
that count plus the buffer's fill, as its writer sees it, is below eight. At four paths a period (85.7 ns) is shorter
than a cycle of a 10 MHz converter clock, which drains one sample per cycle. Without the condition a backlog in the
input buffer moves into the output buffer faster than it drains and overflows it.

.. list-table:: Sample period (2 x PATHS + 4 = 12 core cycles)
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Work
   * - 1
     - write the new sample into bank ``n mod 4`` at address ``(n / 4) mod 256``
   * - 2 per path (8)
     - read four consecutive samples (one from each bank), Farrow, tap gain, accumulate
   * - 3
     - round, saturate and push the output sample

The sample index ``n`` counts processed samples since the channel's last reset, from 0.


Elastic buffers
---------------

The input buffer (8 x 32 bits) is written on ``clk_ch`` and read on the gated ``clk_core``. The output buffer (8 x 32
bits) is written on the gated ``clk_core`` and read on ``clk_ch``. Both use Gray pointers through ``fce_sync``. An
input sample is written when ``ch_in_valid`` is high, the buffer is not full and ``rst_ch_n`` is released. A sample
that finds the buffer full is dropped and sets the sticky overflow flag in the ``clk_ch`` domain, which only
``rst_ch_n`` clears. The output buffer raises ``ch_out_valid`` for one ``clk_ch`` cycle per sample whenever it is not
empty. The start condition above keeps it from filling, and an assertion checks that no sample is pushed into it
while it is full.


Delay line
----------

Four ``fce_sram_256x32`` banks (``u_bank0`` to ``u_bank3``) keep 1,024 samples, 87.8 us at the full 11.67 MS/s. The
taps of path ``p`` are::

   a = x[n-D]   b = x[n-D-1]   c = x[n-D-2]   e = x[n-D-3]

with 16-bit I and Q parts. The write of sample ``n`` overwrites sample ``n - 1,024``, so ``D`` is limited to 0 to 1,020
(the register saturates larger writes). With ``D`` = 0, tap ``a`` is the sample written in the first cycle of the same
period. A tap index below zero, older than the channel's last reset, reads as zero. The fill counter does this, because
clearing the banks would take 256 cycles.

Each sample period uses one value of every path's ``D`` and ``mu``: the delay line takes them for all paths at the
period's first item and holds them to its last. The gain interpolators likewise take every path's shift and
line-of-sight values at the period's start and hand them on at their launch, because the items of one sample reach
them after the next period has started. A CFG write therefore changes a sample wholly or not at all, also when the
root gate holds a period part-way.


Farrow filter
-------------

The cubic Farrow filter of "A Single FPGA Filter-Based Multipath Fading Emulator" (section III-C) is built in Horner
form with fixed Lagrange sub-filters, three multiplies by the fraction per component. For each of I and Q, with ``mu``
the unsigned 12-bit fraction and ``>>>`` an arithmetic shift::

   v3 = -a + 3b - 3c + e
   v2 = 3a - 6b + 3c
   v1 = -2a - 3b + 6c - e
   v0 = 6b
   h2 = v2 + ((v3 * mu) >>> 12)
   h1 = v1 + ((h2 * mu) >>> 12)
   h0 = v0 + ((h1 * mu) >>> 12)
   f  = sat16((h0 * 10923 + 2^15) >>> 16)

No intermediate value wraps. Signed widths of 19 bits for ``v3``, ``v0`` and ``h0``, 20 bits for ``v2``, ``v1``,
``h2`` and ``h1``, and 33 bits for ``h0 * 10923`` hold every value. The path delay is ``D + 1 + mu / 4096`` samples.
Note that ``6 x 10923`` is 65,538, so with ``mu`` = 0 the output is exactly ``b`` only for ``b`` from -16,384 to
16,383. Beyond that range it is one step further from zero before ``sat16``.


Gain interpolators
------------------

Each path has two cascaded order-2 CIC interpolators for I and for Q. ``L1`` and ``L2`` come from CFG_RATE, and ``R1 =
2^L1``, ``R2 = 2^L2`` (8 to 32 each). The samples are processed as follows, in this order within one sample, each step
using the values just computed::

   if n mod (R1*R2) == 0:       k = n / (R1*R2)
                                pop g[k] and flip the path's consume toggle
                                d1 = g[k] - gp1;  gp1 = g[k]
                                d2 = d1 - dp1;    dp1 = d1
   if n mod R2 == 0:            m = n / R2
                                u1 = (m mod R1 == 0) ? d2 : 0
                                s1 = s1 + u1
                                s2 = s2 + s1
                                o1 = s2 >>> L1
                                e1 = o1 - op2;    op2 = o1
                                e2 = e1 - ep2;    ep2 = e1
   every n:                     u2 = (n mod R2 == 0) ? e2 : 0
                                t1 = t1 + u2
                                t2 = t2 + t1
                                base = t2 >>> L2

All state is zero after a channel reset. The arithmetic is exact and never wraps. The values fit these signed
widths: ``g``, ``o1`` and ``base`` 18 bits, ``d1``, ``e1``, ``s1`` and ``t1`` 19 bits, ``d2`` and ``e2`` 20 bits,
``s2`` and ``t2`` 24 bits. The last integrator of each stage holds ``R`` times its output, which is why a change of ``R1`` or
``R2`` restarts the channel.


Tap gain and sum
----------------

For every path, with ``shift``, ``los_i`` and ``los_q`` from the path's registers::

   tap_i = sat18((base_i >>> shift) + los_i)
   tap_q = sat18((base_q >>> shift) + los_q)

A tap value of 65,536 is a gain of one. The paths are summed and rounded::

   acc_i = sum over p of (tap_i*f_i - tap_q*f_q)
   acc_q = sum over p of (tap_i*f_q + tap_q*f_i)
   out_i = sat16((acc_i + 2^15) >>> 16)
   out_q = sat16((acc_q + 2^15) >>> 16)

The output sample is ``{out_i, out_q}``. A 37-bit signed accumulator holds the sum for up to eight paths.


Clocks, resets and modes
========================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period in the SDC
     - Used by
   * - clk_core
     - port ``clk_core`` (chip clock pad, 140 MHz)
     - 7.142 ns
     - the top and every partition's core side
   * - clk_ch0 to clk_ch3
     - ports ``clk_ch0`` to ``clk_ch3``, ``clk_ch`` at the partition (10 to 40 MHz)
     - 25.0 ns
     - one channel's converter side
   * - clk_bus
     - port ``clk_bus`` (100 MHz)
     - 10.0 ns
     - the capture retimer only
   * - clk_scan
     - port ``clk_scan`` (25 MHz)
     - 40.0 ns
     - every scan flop, in shift mode only

The clocks are asynchronous to one another. No clock is divided or generated. A channel clock can stop and restart at
any rate in its range at any time.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core, clk_ch0 to clk_ch3, clk_bus
   * - shift
     - 1
     - 1
     - clk_scan at every clock root, through ``fce_clock_mux``


Reset tree
----------

The chip reset ``rst_n`` is active low. It asserts asynchronously everywhere and deasserts in each domain on that
domain's own clock. Every flop has an asynchronous active-low reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 34 40

   * - Reset
     - Clock
     - Made from
     - Reaches
   * - rst_core_n
     - clk_core
     - ``rst_n``, one ``fce_reset_sync`` in ``fce_top_clocking``
     - every core flop of the top, and every partition's ``rst_core_n`` port
   * - rst_bus_n
     - clk_bus
     - ``rst_n``, one ``fce_reset_sync`` in ``fce_top_clocking``
     - the capture retimer
   * - rst_ch_tog_n
     - clk_ch
     - ``rst_n``, one ``fce_reset_sync`` in each partition
     - the stop detector's toggle flop and the stop flag's ``clk_ch`` synchronizer
   * - rst_ch_n
     - clk_ch
     - ``rst_ch_tog_n``, and the inverted stop flag through one ``fce_sync`` (``u_sync_stop``), in each partition
     - the channel's ``clk_ch`` logic (input buffer write side, overflow flag, output buffer read side, output
       registers)
   * - rst_dp_n
     - clk_core
     - a register on the ungated branch, cleared by ``rst_core_n``, that asserts a cycle after the stop flag sets and
       releases a cycle after it clears
     - the core datapath behind the root gate
   * - rst_buf_n
     - clk_core
     - a register on the ungated branch, cleared by ``rst_core_n``, that asserts for one cycle as the stop flag
       clears, when the ``clk_ch`` logic is seen in reset and held there
     - the core sides of the input and output buffers

The core reset is synchronized once, on the balanced tree in the top's spine, so both levels leave reset in the same
cycle. Its deasserting edge must meet recovery at the far partitions within one period at up to 6.0 ns of insertion.

The chip reset clears the channel's ``clk_ch`` logic asynchronously, because no ``clk_ch`` edge may come. A stop or
restart clears it only at a ``clk_ch`` edge, because a stopped clock can return at any time, also while its stop is
being declared. The stop flag is synchronized into ``clk_ch`` and asserts ``rst_ch_n`` at the second ``clk_ch`` edge
after it sets, or after the clock returns, so ``chN_out_valid`` and ``chN_out_data`` change only at ``clk_chN`` edges.
The core datapath stops a cycle after the flag sets, so no push or pop of either sample buffer follows. The output of
``u_sync_stop`` (``ch_run``), which releases ``rst_ch_n``, is synchronized back into ``clk_core``, and the flag clears
only when it shows the ``clk_ch`` logic in reset (Clock stop). ``rst_buf_n`` asserts in that cycle. Each buffer's
``clk_ch`` side is therefore cleared before its core side and stays in reset until after it, and neither side acts on
a pointer that the other side's reset moved.

In shift mode ``test_mode`` holds every reset inactive except ``rst_n`` itself. ``rst_n`` still clears both stages of
each reset synchronizer that takes it, ``u_sync_core`` and ``u_sync_bus`` in the top and ``u_reset_toggle`` in each
partition, 12 scan flops in all, so ``rst_n`` must be held high while you shift. For ``rst_dp_n`` and ``rst_buf_n``
the hold is an OR with ``test_mode`` after the register, because the register itself is a scan flop and shifts.


Clock stop
----------

The stop detector sits on the ungated ``clk_core`` branch of each partition. A toggle flop on ``clk_ch`` flips every
``clk_ch`` cycle. The core side synchronizes it with ``fce_sync`` and detects its changes. An idle counter counts core
cycles since the last seen change, and at 20 the stop flag sets. The flag is therefore set at most 25 core cycles after
the last rising edge of ``clk_ch``, inside the 32 that the requirements allow. A 10 MHz clock changes the toggle every
14 core cycles, so a running clock is never flagged. The chip reset sets the flag, so a channel counts as stopped until
its first toggle change is seen, and chip reset and clock restart share one release sequence.

When the flag sets for a stopped clock, the channel's core datapath is reset a cycle later. The top latches the stop,
drains and reinitializes the channel's fading state, and holds its credits at zero. The ``clk_ch`` logic has no edge
to reset on, so it keeps its state while the clock stays stopped, and ``chN_out_valid`` and ``chN_out_data`` hold their
last values. It enters reset at the second rising edge of the returning clock, so up to two samples that were already
in the output buffer still come out first. A clock that returns while its stop is being declared is reset in the same
way, at the second or third edge after the flag sets.

The flag clears only on a ``clk_ch`` edge that was sampled with the flag set and left the ``clk_ch`` logic in reset,
because the logic then stays in reset until the flag clears. The detector judges each toggle change one cycle after
it is seen, together with the synchronized ``ch_run`` of the same edge, since the two synchronizers can differ by a
cycle. An edge takes at most five core cycles to be judged, so a flag that the idle counter sets holds for six core
cycles (``STOP_SETTLE_CYCLES``) before it can clear. ``pkt_status[N]`` then falls at the fifth ``clk_core`` edge after
the second rising edge of the returning clock, and one edge later when the toggle's synchronizer takes the change a
cycle late. ``rst_dp_n`` and ``rst_buf_n`` release a cycle after the flag clears, and ``rst_ch_n`` two ``clk_ch``
edges after. The first output then follows the first accepted input sample by under 20 ``clk_ch`` cycles
at 40 MHz, inside the 64 that the requirements allow, because the first sample uses the preloaded zero gains and waits
for no job. A stop never resets the channel's configuration, start or gate.

A CFG_RATE write whose clamped ``L1`` or ``L2`` differs from the current value restarts the channel in the same way.
Counting its data word as cycle 0, the write reaches the partition in cycle 2 and sets the stop flag at the end of
cycle 3. The flag is held for 40 core cycles whatever the toggle does, and then clears on the next toggle change that
shows the ``clk_ch`` logic in reset. The core datapath stops a cycle after the flag sets, the ``clk_ch`` logic enters
reset at the second or third ``clk_ch`` edge after it, and the buffers' core sides as the flag clears (Reset tree). The new factors apply from the restart. The hold makes a restart last as long as a short
clock stop, so the top latches it and the ``clk_ch`` side sees two edges in reset even at 10 MHz.


Gate
----

A GATE packet stops the channel's core side at the partition's root clock gate with all state kept. On GATE(1) the
channel stops being allowed. When its jobs in flight have delivered their gains, the top waits four cycles and drops
``ctl_gate_en``. On GATE(0) the top raises ``ctl_gate_en``, waits four cycles and allows the channel again. The enable
comes straight from a top register.

The stop detector, the reset control, the ``cfg_*`` input stage, the configuration registers, the ``sts_*`` registers
and the rate-change logic sit on the ungated branch. A clock stop during a gate is therefore still seen and overrides
the gate, and configuration written to a gated channel is kept.


Scan
====

Every flop is a scan flop. Each level has four chains (``SCAN_CHAINS``), and a partition's chains are ports that the top
concatenates with its own. In the RTL ``scan_in`` feeds ``u_ch0``, each partition feeds the next, and ``u_ch3`` feeds
``scan_out``. The flow inserts the top's own segment, so the top has as many chains as a partition. In shift mode the
clock muxes put ``clk_scan`` on every root, the root gates are held open (test enable ``test_mode | scan_en``), and
every reset but ``rst_n`` is held off (Reset tree). A lockup latch joins chain segments wherever a chain changes clock
root or level. A chain never ends on the first stage of a synchronizer.


Floorplan
=========

The outlines below are derived from the measured synthesized area. Figures from placement are marked as such and
remain estimates until a routed design exists.

Partition
---------

Utilization is 52 percent on the final placed design (cells and macros over the core area), with an aspect up to 1.4:1.
Clock tree and timing repair add 15 to 20 percent to the synthesized cell area, so the core is sized as::

   core area = (1.2 x synthesized scan area + macro area) / 0.52

The synthesized scan area is measured on the netlist after scan flop replacement, with the mapper's buffers removed.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - synthesized area with scan flops (29,958 cells), measured
     - 527,199 um2
   * - macro area (four 256x32 banks of 416.64 x 118.78 um)
     - 197,954 um2
   * - core area ((1.2 x 527,199 + 197,954) / 0.52)
     - 1,597,294 um2
   * - core at 1.4:1, rounded up to whole sites and rows
     - 1,495.68 x 1,069.74 um
   * - die, with a 3.5 um margin rounded to the grid on each side
     - 1,503.36 x 1,077.30 um (1.62 mm2)

.. list-table:: Partition after detailed placement (estimates)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - placed cells
     - 33,318 (29,961 without buffers)
   * - cell area
     - 552,454 um2
   * - utilization
     - 46.9 percent
   * - worst setup slack, slow corner, before the clock tree
     - +0.009 ns

Placement has added 5 percent to the synthesized cell area so far. The core reaches 52 percent when the cell area has
grown by the full allowance of 20 percent, to 632,639 um2.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the outline is derived again from the final placed design of run ch-eco1 (cells after the clock tree,
repair and the ECO, fill left out), at 52 percent utilization and an aspect of 1.4:1. The partition is now built at
this outline, which the flow's settings fix, and the locked limits hold its die area as a goal. At it, the final
placed design of run ch-signoff4 had 606,423 um2 of cells (35,304), 0.35 percent more than the derivation assumed,
and a utilization of 52.08 percent. 947 of those cells were the tree's ``sg13g2_buf_16``, the root buffer, which the
tree builder took for every level; 593 of them were leaves driving eight sinks within 60 um. With ``sg13g2_buf_8``
leaves (Clock trees and timing budgets) the final placed design has 593,594 um2 of cells (35,308) and a utilization
of 51.27 percent (util-leaf1, release 1.2). The registers that hold each sample's configuration for the whole sample (Delay line,
gain interpolators) add 414 scan flops. With them the final placed design had 638,124 um2 of cells (37,388) and a
utilization of 54.13 percent at the freeze outline (release-1.4), above the 52 percent of the requirements.

The outline is therefore derived again from release-1.4 in the same way, with one percent more area for the tree and
repair of the larger outline, and the locked die-area goal follows it (at most 1,644,149 um2). The top keeps its rule
and grows around the partitions (Top). At this outline the final placed design of release-1.6 has 637,531 um2 of
cells (37,821) and a utilization of 51.44 percent.

.. list-table:: Partition outline derived from release-1.4
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - cell area of the final placed design
     - 638,124 um2 (37,388 cells)
   * - macro area
     - 197,954 um2
   * - core area at 52 percent ((638,124 + 197,954) / 0.52), and one percent more
     - 1,607,842 um2, 1,623,920 um2
   * - core at 1.4:1, rounded to whole sites and rows
     - 1,507.68 x 1,077.30 um (1.399:1), 1,624,224 um2
   * - die, with the 3.5 um margin rounded to the grid
     - 1,515.36 x 1,084.86 um (1.397:1), 1,643,953 um2

.. list-table:: Partition outline derived at RTL freeze (ch-eco1)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - cell area of the final placed design
     - 604,293 um2 (35,235 cells)
   * - macro area
     - 197,954 um2
   * - core area at 52 percent ((604,293 + 197,954) / 0.52)
     - 1,542,783 um2
   * - core at 1.4:1, rounded up to whole sites and rows
     - 1,469.76 x 1,050.84 um (1.399:1, 51.9 percent)
   * - die, with the 3.5 um margin rounded to the grid
     - 1,477.44 x 1,058.40 um, 1.564 mm2
   * - the previous pass's die, for comparison
     - 1,506.72 x 1,081.08 um, 1.629 mm2

.. list-table:: Top outline derived at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - height (2 x (1,058.40 + 20) + 500 um spine, rounded up to whole rows)
     - 2,657.34 um
   * - width (twice the height, rounded to the site grid)
     - 5,315.52 um
   * - die area
     - 14.13 mm2
   * - channels between the partitions of a row, and at the die's north and south edges
     - 20 um each, within the limit of 40 um

The spine is 500 um, not the plan's 350 um, for the reason given under Top below.

The channel edge is the north edge. The four banks stand in two columns at the west and east ends of the north edge.
In each column the upper bank (``u_bank0``, ``u_bank1``) is in R0 with its pins down and the lower one (``u_bank2``,
``u_bank3``) in MX with its pins up, so their read data meet in the 80 um channel between them. The columns are
662 um apart, and the channel pins (``ch_*``, ``clk_ch``) sit between them in the middle of the north edge. The spine
pins (``gain_*``, ``cfg_*``, ``ctl_*``, ``sts_*``, ``rst_n``, ``rst_core_n``, ``clk_core``, ``clk_scan``, ``scan_*``,
``test_mode``) sit on the east quarter of the south edge, which faces the spine. Only the banks and pins are fixed,
and the standard cells are placed freely around them. Signals route up to Metal5, which leaves TopMetal1 to the supply
straps.


Top
---

The die is twice as wide as tall. Its height is two partition rows, a 350 um spine between them and a 37.8 um channel
at the north and south edges. The two partitions of a row are 20 um apart, inside the limit of 40 um. The bays west and
east of the partition rows are about 1,070 um wide. The west bays are open to the top's logic, and the east bays are
blocked.

The north and south edge channels hold each partition's channel ports. The 67 ports of a partition stand at 0.96 um
pitch over 64 um, each straight above or below the partition pin that it drives or reads. Their port buffers, the hold
delay cells on the inputs and the diodes take 318 um of row for each partition (66 ``sg13g2_buf_1``, 33
``sg13g2_dlygate4sd3_1`` and 34 ``sg13g2_antennanp`` at global route, run top-edge1). A 20 um margin, rounded to a
22.68 um channel, leaves two rows after the 3.78 um core margin and the 8 um halo, 128 um of row under the pins,
so the legalizer put these cells up to 75 um aside, their nets ran along the channel, and global route overflowed Metal5
there (runs top-final2 at the north edge, top-skew1 at the south edge). The channel is therefore 37.8 um, the widest
whole number of rows inside the limit of 40 um, which leaves six rows, 384 um under the pins.

The noise lanes' leap networks connect each lane's state so densely that about 1,300 nets crossed the middle of their
strip when the placer spread them along a 350 um spine (runs top-grt, top-place3), against about 1,280 horizontal
tracks on Metal3 and Metal5 there. The previous pass widened the spine to 500 um (top-route1). This pass keeps the
noise lanes' cells west of the partition rows by a placement region instead, where the open west bays give them the
die's full height. The worst vertical cut through them then carries 1,233 nets over 690 um, 1.8 nets per um against
2.7 along the 500 um spine, and no cut of the spine east of them carries more than about 760 (run top-bays1 and the
trials recorded with it). The spine is therefore the plan's 350 um.

.. list-table:: Top outline (partition at its outline derived from release-1.4)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - height (2 x (1,084.86 + 37.8) + 350 = 2,595.32 um, rounded up to whole rows)
     - 2,596.86 um
   * - width (twice the height, rounded up to the site grid)
     - 5,194.56 um
   * - die area
     - 13.49 mm2, against the goal of 14.13 mm2
   * - width of a partition row (2 x 1,515.36 um and a 20 um channel)
     - 3,051 um
   * - three 256x48 SRAMs in a row (596.48 x 118.78 um each, 20 um apart)
     - 1,830 x 119 um

.. list-table:: Partition placement
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Channel edge faces
   * - u_ch0
     - north, west of centre
     - R0
     - north
   * - u_ch1
     - north, east of centre
     - MY
     - north
   * - u_ch2
     - south, west of centre
     - MX
     - south
   * - u_ch3
     - south, east of centre
     - R180
     - south

The mirroring puts every partition's spine pins at the die's centre. The three 256x48 SRAMs sit in a row along the
north side of the spine, in R0 with their pins down towards the engine, and start 60 um east of the spine pins of
``u_ch1``, so the engine sits under its SRAMs. A capture corridor 40 um tall runs along the south side of the spine
and is kept free of other logic by a soft blockage. The 129 registers of each capture stage are placed in the rows at
its west end, the first stage beside ``cap_in_*`` and the second next to it, so the ``clk_bus`` tree is local. The
second stage's outputs run the corridor to ``cap_out_*`` on the east edge, through the repeaters that placement gives
them, within the output budget (Clock trees and timing budgets).

The packet port, ``clk_core``, ``clk_bus``, ``clk_scan``, the reset, ``test_mode``, the scan ports and ``cap_in_*``
are on the west edge within the spine, and ``cap_out_*`` is on the east edge. Each channel's sample ports and its
converter clock (``clk_ch0`` to ``clk_ch3``) are on the north edge for channels 0 and 1 and on the south edge for
channels 2 and 3, each on Metal2 straight above or below the partition pin that it drives, so that the 20 um edge
channel needs no horizontal wire (run top-bays1 overflowed there when the ports were placed anywhere along the pin
span). The top routes signals up to TopMetal1.

The engine shares the spine with the buses between the partitions and the SRAMs, so its local nets route longer than
the placer estimates them. In top-final3 the Booth stage of a MAC lane's multiplier took 3.5 ns of logic on ideal
clocks, 5.0 ns with the placement estimate of its wires and 7.2 ns extracted. The top is therefore built with three
allowances that a partition does not need:

* Synthesis maps the top's logic at a 5 ns target, because the mapper's own timing leaves out clock-to-output, setup,
  uncertainty and wires. The MAC lanes' paths map 0.55 to 1.3 ns shallower for 3 percent more cells.
* Repair after global route aims 0.2 ns inside the clock period, and the ECO sizes cells on the extracted layout for
  as long as a round gains (top-final4).
* Every register that captures SRAM read data is placed beside the SRAM's pin, and repair holds every transition to
  1.0 ns, well inside the library's 2.5 ns (top-final3).


Power grid and IR drop
======================

The supply nets are ``VDD`` and ``VSS``. In a partition the grid has Metal1 rails, Metal5 straps across the banks'
Metal4 supply pins and vertical TopMetal1 straps, which are the partition's supply pins. The top carries power on
TopMetal2 straps, joined to every partition's TopMetal1 straps and to the grids over its SRAMs.

The drops of the two levels add, so the static IR-drop limit of 3 percent per rail is split equally. A partition may
drop 1.5 percent from its TopMetal1 pins to any cell, and the top 1.5 percent from its own pins to every cell and
partition pin (18 mV each at 1.2 V).


Clock trees and timing budgets
==============================

Setup is timed at the slow corner (1.08 V, 125 C) and hold at both the slow and the fast corner, with 5 percent OCV
derates. Uncertainty is 3 percent of each period for setup and 50 ps for hold.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - Clock
     - Setup uncertainty
     - Insertion limit
     - Skew limit
     - Plan
   * - clk_core
     - 0.215 ns
     - 6.0 ns at the flops of both levels
     - 0.7 ns across both levels
     - in the partition, the gated and ungated branches are matched at their roots; the top hangs its registers in
       bands 600 um wide behind tap buffers, and matches the bands, its SRAMs and the partitions' pins to one
       another
   * - clk_ch
     - 0.75 ns
     - 4.6 ns
     - 0.5 ns
     - a partition-local tree from the channel edge
   * - clk_bus
     - 0.3 ns
     - 2.7 ns
     - 0.5 ns
     - a local tree at the west end, where both capture stages and the bus synchronizer sit beside ``cap_in_*`` and
       the ``clk_bus`` pin
   * - clk_scan
     - 1.2 ns
     - none given
     - 0.5 ns across both levels
     - matching delays of clock buffers on the scan input of the early roots' muxes (``clk_bus``, ``clk_ch``), so
       every flop sees ``clk_scan`` within 0.5 ns without changing functional insertion

The trees' roots and upper levels are ``sg13g2_buf_16``. The partition's leaf buffers, which drive at most eight sinks
(Liberty's fanout limit) within a 60 um cluster, are ``sg13g2_buf_8``, half the area of the root's cell: at the
partition's 593 leaves this saves 2 percent of its cell area and 10 percent of its workload power, and changes its
clock spread by less than 0.02 ns (util-leaf1). The top's leaves stay ``sg13g2_buf_16``.

Every matching delay is a chain of ``sg13g2_buf_2`` clock buffers, never delay cells, because a chain of the trees' own
kind of cell scales with them from the slow to the fast corner. Each chain is built one step at a time, legalized and
measured after each step, until the middle of the early branch's range meets the middle of the late one's.

One group of registers takes useful skew. The engine's multiplier has two stages (Engine pipeline): stage 1, the
radix-4 recoding and the 3:2 tree into ``partial_sum`` and ``partial_carry``, is 22 to 33 cells deep, while stage 2,
the carry-propagate add behind those registers, keeps 1.25 ns or more of setup slack. On the routed top these
stage-1 paths are the top's worst class (antenna-guard2: 16 endpoints within 0.15 ns, the worst -0.354 ns before the
ECO). After the matching above, the tree stage therefore delays the clock of the 160 stage-1 registers of both lanes
in ``sg13g2_buf_2`` clock buffers, one buffer ahead of each leaf group a pass, measured after each pass; a buffer
that puts its group more than 0.1 ns past the latest of the top's other core registers is taken out again. The
level's range of ``clk_core`` arrivals, and with it the skew in both modes, so grows by 0.1 ns at most (release
1.2: 0.439 ns against the 0.7 ns limit, and 0.350 ns of ``clk_scan`` against 0.5 ns). Hold into those registers
comes through the same 22 or more cells and kept 0.39 ns or more; the scan path into them is repaired for hold like
any other.

In shift mode ``clk_scan`` reaches every flop through the clock muxes and the ``clk_core`` trees. Inside the partition
the core registers see it through the partition's own core tree, and the channel registers through the ``clk_ch``
mux, whose scan input is delayed by a chain of about 18 clock buffers (1.8 ns at the slow corner) so that both sets
arrive together. A partition flop's shift arrival is therefore the top's arrival at the partition's ``clk_scan`` pin
plus the partition's own insertion from that pin. The top delays either the partitions' ``clk_scan`` pins or the
scan input of its own core mux, whichever is early, so that its core registers and the partitions' flops meet, and
delays the scan input of the ``clk_bus`` mux to the same arrival. The skew across both levels is then the partition's
own shift spread plus the spread of the top's arrivals at its registers and at the four partitions' pins.

The tree stage can only match on the placement estimate of the clock wires, and the routed wires to the four
partitions' ``clk_scan`` pins come out in another order. So the top's ECO matches the partitions once more on the
extracted layout, in its first round: each partition's ``clk_scan`` pin is driven by an ``sg13g2_buf_8`` beside it,
whose sharp edge the partition's view assumes (the pin takes about 0.15 pF of clock input), and each partition whose
registers' middle (arrival at the pin plus the middle of the view's insertion) lies before the middle of the top's
registers is delayed by ``sg13g2_buf_2`` ahead of that driver, one at a time and measured after each.

Skew, insertion, utilization and timing across the two levels are measured by the project's own scripts, because the
``signoff`` figures count one level at a time.

.. list-table:: Port budgets at the slow corner
   :header-rows: 1
   :widths: 14 46 14 26

   * - Level
     - Ports
     - Clock
     - Input and output delay
   * - erie_fce
     - ``pkt_data``, ``pkt_valid``, ``pkt_ready``, ``pkt_status``
     - clk_core
     - 3.2 ns
   * - erie_fce
     - ``chN_in_data``, ``chN_in_valid``, ``chN_out_data``, ``chN_out_valid``
     - clk_chN
     - 54 % of the period (13.5 ns)
   * - erie_fce
     - ``cap_in_data``, ``cap_in_valid``
     - clk_bus
     - 4.5 ns in
   * - erie_fce
     - ``cap_out_data``, ``cap_out_valid``
     - clk_bus
     - 5.0 ns out
   * - fce_channel
     - ``ch_in_*``, ``ch_out_*``
     - clk_ch
     - 14.5 ns (58 % of the period)
   * - fce_channel
     - ``rst_core_n``, ``gain_*``, ``cfg_*``, ``ctl_run``, ``sts_*``
     - clk_core
     - 3.5 ns
   * - fce_channel
     - ``ctl_gate_en``
     - clk_core
     - 3.0 ns in

Each delay is the maximum, counted from the mean clock arrival at the level's registers, and the minimum is 0 ns.
The partition budgets are derived from the top's. The top gives its converter ports 13.5 ns outside the block and
allows 1.0 ns for its port buffer and the wire to the partition's channel edge, which faces the die edge, so the
partition's channel ports take 14.5 ns in and out and keep 25.0 - 14.5 - 0.75 = 9.75 ns for their own side. Every
path across the partition boundary on ``clk_core`` is registered on both sides, so the period is split about evenly.
The top's register and wire get 3.5 ns up to the pin, and the partition gets 7.142 - 3.5 - 0.215 = 3.43 ns from the
pin to its register. The root gate's enable ``ctl_gate_en`` comes straight from a top register, and the gate's clock
pin is about 2 ns ahead of the flops that the budget counts from, so the top's side gets 0.5 ns less (3.0 ns) and
the gate sits by the spine pins. Both capture stages sit at the west end, and the second stage's outputs cross the die
to ``cap_out_*`` within the 4.7 ns that the output budget leaves, the 10 ns cycle less 5.0 ns and 0.3 ns of
uncertainty.
