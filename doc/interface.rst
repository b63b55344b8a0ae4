==================
ERIE-FCE interface
==================

You connect ERIE-FCE through one packet port on ``clk_core``, one sample stream in and out per channel on that
channel's own clock, and the capture bus, which passes through the block on ``clk_bus``. Packets load the coefficients,
profiles, seeds and channel registers, start the channels and gate them. The arithmetic behind the ports is given in
the ERIE-FCE specification, and this document gives what you see at the ports and registers.


Ports
=====

Top (erie_fce)
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 140 MHz
   * - clk_ch0 to clk_ch3
     - in
     - 1
     -
     - channel clocks, 10 to 40 MHz each, may stop at any time
   * - clk_bus
     - in
     - 1
     -
     - capture-bus clock, 100 MHz
   * - clk_scan
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - rst_n
     - in
     - 1
     - async
     - chip reset, active low, held high in shift mode
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode (scan clocks, every reset but ``rst_n`` held off), 0 in func
   * - scan_en
     - in
     - 1
     - clk_scan
     - scan shift enable
   * - scan_in
     - in
     - [3:0]
     - clk_scan
     - scan chain inputs
   * - scan_out
     - out
     - [3:0]
     - clk_scan
     - scan chain outputs
   * - pkt_data
     - in
     - [31:0]
     - clk_core
     - packet word
   * - pkt_valid
     - in
     - 1
     - clk_core
     - ``pkt_data`` holds a word
   * - pkt_ready
     - out
     - 1
     - clk_core
     - the receiver takes the word in this cycle
   * - pkt_status
     - out
     - [7:0]
     - clk_core
     - stop and overflow flags of the channels
   * - chN_in_data (N = 0 to 3)
     - in
     - [31:0]
     - clk_chN
     - input sample ``{I[15:0], Q[15:0]}``
   * - chN_in_valid
     - in
     - 1
     - clk_chN
     - ``chN_in_data`` holds a sample
   * - chN_out_data
     - out
     - [31:0]
     - clk_chN
     - output sample ``{I[15:0], Q[15:0]}``, held between samples
   * - chN_out_valid
     - out
     - 1
     - clk_chN
     - one cycle per output sample
   * - cap_in_data
     - in
     - [127:0]
     - clk_bus
     - capture word from the receive path
   * - cap_in_valid
     - in
     - 1
     - clk_bus
     - ``cap_in_data`` holds a word
   * - cap_out_data
     - out
     - [127:0]
     - clk_bus
     - ``cap_in_data`` two cycles later
   * - cap_out_valid
     - out
     - 1
     - clk_bus
     - ``cap_in_valid`` two cycles later

Samples are two's complement, I in the upper half. There is no ready on the sample ports. An input sample is taken when
``chN_in_valid`` is high, and the output gives at most one sample per ``clk_chN`` cycle.


Partition (fce_channel)
-----------------------

The top places ``u_ch0`` to ``u_ch3`` with no parameter override. Every ``clk_core`` input of the partition is driven
from a top register, and every ``clk_core`` output comes from a partition register.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - clk_ch
     - in
     - 1
     -
     - the channel's clock (``clk_chN`` of the top)
   * - clk_scan
     - in
     - 1
     -
     - scan shift clock
   * - rst_n
     - in
     - 1
     - async
     - raw chip reset, for the ``clk_ch`` reset synchronizers
   * - rst_core_n
     - in
     - 1
     - clk_core
     - core reset, synchronized in the top and held high in shift mode
   * - test_mode
     - in
     - 1
     - static
     - as at the top
   * - scan_en
     - in
     - 1
     - clk_scan
     - as at the top
   * - scan_in
     - in
     - [3:0]
     - clk_scan
     - scan chain inputs
   * - scan_out
     - out
     - [3:0]
     - clk_scan
     - scan chain outputs, tied to 0 in the RTL and stitched by the flow
   * - ch_in_data, ch_in_valid
     - in
     - [31:0], 1
     - clk_ch
     - the channel's input samples
   * - ch_out_data, ch_out_valid
     - out
     - [31:0], 1
     - clk_ch
     - the channel's output samples
   * - gain_valid
     - in
     - 1
     - clk_core
     - push one gain into the gain buffer of ``gain_path``
   * - gain_path
     - in
     - [2:0]
     - clk_core
     - path ``p`` within the channel
   * - gain_i, gain_q
     - in
     - [17:0] each
     - clk_core
     - gain, signed
   * - cfg_valid
     - in
     - 1
     - clk_core
     - one-cycle register write strobe
   * - cfg_addr
     - in
     - [7:0]
     - clk_core
     - register address
   * - cfg_data
     - in
     - [31:0]
     - clk_core
     - register data
   * - ctl_gate_en
     - in
     - 1
     - clk_core
     - enable of the root clock gate, 1 while the core side runs
   * - ctl_run
     - in
     - 1
     - clk_core
     - the channel is started
   * - sts_stopped
     - out
     - 1
     - clk_core
     - stop flag
   * - sts_overflow
     - out
     - 1
     - clk_core
     - input overflow flag, synchronized from ``clk_ch``
   * - sts_consume
     - out
     - [PATHS-1:0], [3:0] at four paths
     - clk_core
     - consume toggle per path

In the top ``u_ch0.scan_in`` is ``scan_in``, each ``u_chK.scan_in`` is ``u_ch(K-1).scan_out``, and ``scan_out`` is
``u_ch3.scan_out``.


Packets
=======

A word transfers in a ``clk_core`` cycle in which ``pkt_valid`` and ``pkt_ready`` are both high. A packet is a header
word followed by the number of data words that its type fixes. The receiver handles words strictly in order, and a
packet takes effect only after every earlier packet has. ``pkt_ready`` is a register. It is low while ``rst_core_n`` is low and rises at the first
``clk_core`` edge after the release. After that it is low only while a COEF write waits for a free cycle on the
coefficient SRAM, for one to three core cycles from the second cycle after the packet's last data word.

Inside the block a SEED lands later than the packets behind it. Its live state changes at the end of cycle 4, counted
from the transfer of its last data word (cycle 0), while the next header can be decoded in cycle 2. A START or GATE(0)
right behind it lets the channel's first draw come in cycle 6 at the earliest, which already takes the new seed, so you
still see the packets take effect in order.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [31:28]
     - type
     - packet type
   * - [27:26]
     - channel
     - channel for CFG, PATH_PROFILE, SEED, START and GATE, ignored by the others
   * - [25:24]
     - reserved
     - write 0, ignored
   * - [23:16]
     - addr
     - register, memory word, profile or path, by type
   * - [15:0]
     - imm
     - immediate value, by type

.. list-table:: Packet types
   :header-rows: 1
   :widths: 7 15 8 70

   * - Type
     - Name
     - Data words
     - Effect
   * - 1
     - CFG
     - 1
     - writes the data word to register ``addr`` of partition ``channel`` (see the register map). The write reaches the
       partition two core cycles after the data word transfers.
   * - 2
     - COEF
     - 2
     - writes coefficient SRAM word ``addr[6:0]`` with ``{data0[15:0], data1[31:0]}``. ``data0[31:16]`` is ignored.
   * - 3
     - PROFILE
     - 0
     - sets profile ``addr[2:0]`` to ``nd = imm[2:0]`` Doppler sections and ``ni = imm[6:4]`` interpolator sections.
       A count above 4 is taken as 4.
   * - 4
     - PATH_PROFILE
     - 0
     - path ``addr`` of ``channel`` uses profile ``imm[2:0]``. The path is the whole ``addr`` field, and an ``addr`` of
       ``PATHS`` to 255 is ignored.
   * - 5
     - SEED
     - 3
     - sets the noise seed of ``channel``, lane ``addr[0]`` (0 for I, 1 for Q), to ``{data0, data1, data2}`` (96 bits,
       ``data0`` is bits [95:64]). Both the seed register and the live LFSR state are written. With the cycle in which
       the last data word transfers as cycle 0, the seed register changes at the end of cycle 3 and the live state at
       the end of cycle 4. An all-zero seed is replaced by the lane's default seed.
   * - 6
     - START
     - 0
     - starts ``channel``. The channel stays started until the chip reset.
   * - 7
     - GATE
     - 0
     - ``imm[0]`` = 1 gates the core side of ``channel``, ``imm[0]`` = 0 ungates it
   * - 0, 8 to 15
     -
     - 0
     - ignored

Fields that a type does not use are ignored. A repeated START or GATE with the current value changes nothing.


Coefficient memory
------------------

The coefficient address is ``{profile[2:0], section[2:0], half}``. Sections 0 to 3 are the Doppler filter and 4 to 7
the interpolator. A section's 96-bit record is ``{g, a1, a2, b1, b2, rsv[1:0], sh[3:0]}`` with five signed 18-bit
coefficients (Q2.16) and an output shift ``sh``.

.. list-table::
   :header-rows: 1

   * - half
     - Word bits [47:0]
   * - 0
     - record[95:48] = ``{g, a1, a2[17:6]}``
   * - 1
     - record[47:0] = ``{a2[5:0], b1, b2, rsv, sh}``

The memory is not cleared by any reset, and its contents are unknown after power-up.


Defaults after the chip reset
-----------------------------

Every profile has ``nd`` = ``ni`` = 0, every path uses profile 0, the seeds are the defaults given in the
specification, the channel registers hold their reset values, and no channel is started or gated.


Partition registers
===================

The registers are written through CFG packets and cannot be read back. They keep their values through stops, gates and
restarts, and only the chip reset clears them. ``p`` is the path, from 0 to ``PATHS - 1`` (0 to 3 at four paths).

.. list-table::
   :header-rows: 1
   :widths: 10 15 55 20

   * - Address
     - Name
     - Fields
     - Reset
   * - 0x00 + p
     - CFG_DELAY[p]
     - integer delay ``D = data[9:0]``, values above 1,020 written as 1,020, fraction ``mu = data[27:16]`` (unsigned, in
       units of 1/4096)
     - 0
   * - 0x10 + p
     - CFG_SHIFT[p]
     - right shift of the interpolated gain, ``data[3:0]``
     - 0
   * - 0x20 + p
     - CFG_LOS_I[p]
     - line-of-sight I, ``data[17:0]``, signed
     - 0
   * - 0x30 + p
     - CFG_LOS_Q[p]
     - line-of-sight Q, ``data[17:0]``, signed
     - 0
   * - 0x40
     - CFG_RATE
     - ``L1 = data[2:0]``, ``L2 = data[6:4]``, each clamped to 3 to 5 (``R1 = 2^L1``, ``R2 = 2^L2``)
     - L1 = 3, L2 = 3

A write to any other address, or to a path of ``PATHS`` or more, is ignored. A CFG_RATE write that changes the clamped
``L1`` or ``L2`` restarts the channel as described under resets.


Status, gains and consume toggles
=================================

.. list-table:: pkt_status
   :header-rows: 1

   * - Bits
     - Meaning
     - After the chip reset
   * - [3:0]
     - stop flag of channels 0 to 3 (``sts_stopped``)
     - 1
   * - [7:4]
     - input overflow flag of channels 0 to 3 (``sts_overflow``)
     - 0

``pkt_status`` is a top register that resets to 0x0F and then loads every cycle from the partitions' ``sts_*``
registers. A stop flag is 1 while the channel's clock is taken as stopped or the channel is restarting. It is set by
the chip reset and clears when the channel's first toggle is seen. The overflow flag is sticky. It sets when an input
sample is dropped at a full input buffer, and only a reset of the channel's ``clk_ch`` domain clears it.

The gain bus of each partition carries at most one gain per cycle. A ``gain_valid`` pushes ``{gain_i, gain_q}`` into
the two-entry buffer of path ``gain_path``. The top sends a gain only against a credit, so the buffer never
overflows (the RTL asserts this). A gain that reaches a partition whose core datapath is in reset is dropped, because
it belongs to the run before the stop.

``sts_consume[p]`` flips once for every entry that path ``p`` pops, and holds its level otherwise. It is kept through
clock stops, rate-change restarts and gates, and only the core reset ``rst_core_n`` returns it to 0. The top compares
it with a registered copy and returns a credit on every change. The credit rules, including those for a restart, are
in the specification.


Sample ports and capture bus
============================

A sample on ``chN_in_data`` is accepted when ``chN_in_valid`` is high, the channel's ``clk_ch`` domain is out of reset
and the input buffer is not full. A sample that finds the buffer full is dropped and sets the overflow flag. A sample
offered while the domain is in reset is dropped and sets no flag. The buffer holds eight samples, so before START and
while gated the channel keeps the first eight and drops the rest. The accepted samples are processed in order, and each
gives one output sample. ``chN_out_valid`` is high for one cycle per output sample, and ``chN_out_data`` holds the last
sample between them.

The capture retimer passes ``cap_in_data`` and ``cap_in_valid`` to ``cap_out_data`` and ``cap_out_valid`` exactly two
``clk_bus`` cycles later, data and valid alike. While ``rst_bus_n`` is low, ``cap_out_valid`` is 0 and no word is
taken.


Start
=====

A channel runs no job and no sample period before its START packet. Before START you can load the coefficients,
profiles, path profiles, seeds and registers in any order, and samples that arrive wait in the input buffer. START is
kept through clock stops, gates and restarts, and only the chip reset clears it.


Resets, clock stops and gates
=============================

Each reset below acts on its own. No port takes a transfer while the logic behind it is in reset. ``pkt_ready`` is low
while ``rst_core_n`` is low, input samples are dropped while ``rst_ch_n`` is low, gains to a channel whose datapath is
in reset are dropped, and capture words are not taken while ``rst_bus_n`` is low. A sample or capture word offered in the first cycle after its domain leaves reset is taken. A packet word offered
then waits one cycle, until ``pkt_ready`` rises.

.. list-table:: What each event does
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Chip reset
     - Clock stop or rate-change restart
     - Gate
   * - channel registers, profiles, path profiles, seed registers
     - reset to the defaults
     - kept
     - kept
   * - coefficient SRAM
     - kept (unknown after power-up)
     - kept
     - kept
   * - state SRAM words of the channel
     - all 256 words cleared before the first job
     - cleared by the reinitialization
     - kept
   * - noise state of the channel
     - default seed
     - loaded from the seed registers
     - kept
   * - job counts, credits
     - zero, then one credit per path when the channel is first seen running
     - held at zero, then reloaded after the reinitialization
     - kept, no jobs while gated
   * - consume toggles (``sts_consume``)
     - 0
     - kept
     - kept
   * - START, gate request
     - cleared
     - kept
     - kept
   * - input and output buffers
     - emptied
     - emptied
     - kept, input fills to eight samples, output drains on ``clk_ch``. Up to three samples that had started when the
       root gate closed stay in the datapath and come out after GATE(0), in order.
   * - gain buffers, CIC state, sample index, delay-line fill
     - reset (one zero gain entry per path, ``n`` = 0, older samples read as zero)
     - reset, as for the chip reset
     - kept
   * - overflow flag
     - cleared
     - cleared
     - kept, can set
   * - stop flag
     - set until the first toggle is seen
     - set during the stop or hold
     - unchanged
   * - ``chN_out_valid``, ``chN_out_data``
     - 0
     - 0 from the second or third ``clk_chN`` edge after the flag sets or the clock returns, and up to then as
       while running
     - unchanged until the output buffer is empty
   * - capture retimer
     - reset (``cap_out_valid`` = 0)
     - not affected
     - not affected

The resets of single domains are these:

* The chip reset ``rst_n`` resets every domain. The core side leaves reset two ``clk_core`` edges after ``rst_n`` rises,
  the capture retimer two ``clk_bus`` edges after, and each channel once its clock has been seen running.
* A clock stop resets that channel's core datapath a cycle after the stop is flagged (within 32 core cycles of the
  last ``clk_ch`` edge). The channel's ``clk_ch`` domain is reset only on its own clock, so it keeps its state while
  the clock stays stopped, and ``chN_out_valid`` and ``chN_out_data`` hold their last values. It enters reset at the
  second ``clk_chN`` edge after the clock returns, or the third when the clock returns while the stop is being
  declared, so up to two samples already in the output buffer can still come out after the stop. The outputs change
  only at ``clk_chN`` rising edges. The other channels run on undisturbed and stay sample-exact. The channel then
  restarts from sample index 0, and its first output follows its first accepted input within the 64 ``clk_ch`` cycles
  that the requirements allow.
* A rate-change restart resets the same logic as a clock stop, for the hold time given in the specification and until
  a toggle change shows the ``clk_ch`` domain in reset. Because the clock runs, the ``clk_ch`` domain enters reset at the second ``clk_chN`` edge
  after the stop flag sets (the third if the synchronizer takes the flag late), so up to two samples already in the
  output buffer can still come out after the flag. The new ``R1`` and ``R2`` apply from the restart.
* The capture bus reset ``rst_bus_n`` is driven only by the chip reset. No stop, gate or packet affects the capture
  retimer.
* The toggle flop of the stop detector is reset only by the chip reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - COEF write against engine reads of the same word
     - The write waits for a free SRAM cycle (``pkt_ready`` low) and then lands between two engine reads. If a started
       channel uses that profile, which sections see the old word and which the new one is not defined (the order is
       free). Write coefficients before START, or to a profile that no started channel uses.
   * - SEED write to a started channel
     - Takes effect at a draw given by the cycle of the packet's last data word (cycle 0). Every draw of the channel
       requested in cycle 5 or earlier returns the lane's old sequence, and every draw from cycle 6 on follows the new
       seed from its first value. The lane therefore gives its old sequence up to one draw and the whole new sequence
       after it, and the other lane is not affected. The cycle of a Doppler job's draw is given in the specification
       (Engine pipeline). A SEED also sets the seed register, which every later reinitialization loads.
   * - PROFILE or PATH_PROFILE write to a started channel
     - Each job uses one profile wholly, the one in place when the scheduler issues it. Counting the header's transfer
       as cycle 0, the last job of a path that can use the old profile is the one issued in cycle 2 (cycle 4 if the
       header follows a COEF write that waits). PROFILE acts on every channel that uses the profile.
   * - CFG write to a running channel
     - Each output sample uses either the old or the new value of a register wholly. Counting the packet's data word as
       cycle 0, the register changes at the end of cycle 3, so the last sample period that can use the old value is
       the one that starts in cycle 3.
   * - CFG write to a gated or stopped channel
     - Written at once and kept, because the registers are on the ungated branch. The channel uses the new value from
       its first sample period after the ungate or restart. A CFG_RATE write that changes the rate restarts the
       channel even while it is gated, so its kept state is lost and it resumes from reset when ungated.
   * - Clock stop during a gate
     - The stop is flagged and overrides the gate. The channel is reset and reinitialized, stays gated after its clock
       returns, and resumes from reset on GATE(0).
   * - Rate-change write during a stop
     - Counting the data word as cycle 0, the write reaches the partition in cycle 2 and sets the stop flag at the end
       of cycle 3. A stop, or an earlier write's hold, whose flag is still set in cycle 3 becomes part of this restart,
       and the flag stays set for the hold time and then until the clock is seen running. One whose flag clears before
       cycle 3 ends on its own, and the write restarts the channel once more, with ``pkt_status[N]`` low for one to
       three cycles between. Either way the data after the restart is exact, and the new factors apply from it.
   * - GATE during a stop
     - The gate request is recorded. Once the channel's jobs have drained the root gate closes. When the clock returns
       the channel is reinitialized but stays gated, and it resumes from reset on GATE(0).
   * - GATE(1) and GATE(0) back to back
     - The channel runs on from its kept state, whether or not the root gate had closed in between.
   * - Two packets back to back
     - Both take effect, in order. A CFG write that is followed at once by a GATE reaches its register before the root
       gate closes. Two writes to one register leave the second value.
   * - START while the channel is stopped
     - The channel is started and runs once its clock is seen running and its reinitialization is done.
   * - Gain bus against a stop
     - Gains in flight when the stop is flagged are dropped, and jobs in flight deliver nothing. No gain of the old run
       reaches the restarted channel.
   * - Noise lanes and state SRAMs shared by the channels
     - Each channel has its own noise state and state words, and its jobs keep their order, so a channel's gains do not
       depend on what the other channels do. Reinitialization writes use free SRAM cycles.
