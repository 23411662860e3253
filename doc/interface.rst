==================================
Didcot-PTE interface specification
==================================

The estimator takes a sample stream and returns one correction word per frame
at its west edge, both on ``clk``. It is configured and read over the chip's
register ring at its east edge, on ``ring_clk``. Every output is driven
straight from a register, except ``scan_out``, which the flow connects to the
last flop of each scan chain.

Ports
=====

An input budget is the delay outside the block from the clock edge to the
port. An output budget is the time that the receiver outside needs before the
next clock edge. Both count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - (core clock)
     - west
     - 11.36 ns period, 40 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - west
     - input 4.5 ns
   * - ``s_axis_tuser``
     - in
     - 4
     - ``clk``
     - west
     - input 4.5 ns
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - input 4.5 ns
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - output 5.0 ns
   * - ``corr_data``
     - out
     - 32
     - ``clk``
     - west
     - output 5.0 ns
   * - ``corr_valid``
     - out
     - 1
     - ``clk``
     - west
     - output 5.0 ns
   * - ``corr_ready``
     - in
     - 1
     - ``clk``
     - west
     - input 4.5 ns
   * - ``ring_clk``
     - in
     - 1
     - (ring clock)
     - east
     - 40 ns period, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - active low, asserted asynchronously
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - east
     - input 20 ns
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - east
     - input 20 ns
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - east
     - output 20 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - output 20 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - 0 in functional mode, 1 in capture and shift
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - east
     - static in each mode (1 in shift)
   * - ``scan_in``
     - in
     - 9
     - see below
     - east
     - shift mode only
   * - ``scan_out``
     - out
     - 9
     - see below
     - east
     - shift mode only

Bits 7 to 0 of ``scan_in`` and ``scan_out`` are the core chains on ``clk`` and
bit 8 is the ring chain on ``ring_clk``. ``scan_en`` is also the test enable
of every clock gate. With ``test_mode`` at 1 both reset synchronizers are
bypassed, so ``rst_n`` and ``ring_rst_n`` drive the registers directly.
In capture (``test_mode`` 1, ``scan_en`` 0) the block works as in func,
except that each reset acts on the registers straight from its port.

Sample stream
=============

A sample is accepted on every ``clk`` edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. ``s_axis_tready`` is 0 while the core is in
reset and 1 at every other time, also while the estimator is disabled.
Samples that are not needed are accepted and discarded.

.. list-table:: TDATA
   :header-rows: 1

   * - Bits
     - Contents
   * - [11:0]
     - I, two's complement
   * - [15:12]
     - ignored
   * - [27:16]
     - Q, two's complement
   * - [31:28]
     - ignored

The front end sends I and Q sign-extended to 16 bits, and the ignored bits
carry that extension.

.. list-table:: TUSER
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - window mark
     - first sample of an 80-sample pilot window
   * - 1
     - frame mark
     - the window is the first of a frame (counts only with bit 0)
   * - 2
     - erased
     - the window is erased (counts only on the window's first sample,
       see below)
   * - 3
     - reserved
     - ignored

Windows
-------

A window is the 80 accepted samples that start at a window mark. Gaps in
``s_axis_tvalid`` are allowed anywhere. A sample that carries both marks is a
frame start. The first 12 windows of a frame are stored. The erased bit is
stored with every sample and has no effect in revision A0.

Revision A1 with change A reads the erased bit of the window's first sample,
which is the sample that carries the window mark (the frame-start sample for
the first window, and the new first sample of a window restarted by a window
mark). The bit of every other sample is ignored.

.. list-table:: Erased window, revision A1 with change A
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Some windows of a frame erased
     - Each erased window is stored and counted among the frame's 12, and
       its block runs on the usual schedule, but it adds nothing to the
       frame's energies. The word is formed from the other windows, with
       the same latency.
   * - All 12 windows erased
     - The frame gives a word with no estimate (all bits 0), with the
       latency of a word whose maximum is 0.
   * - Erased window in a frame that is then abandoned
     - No word, as for any abandoned frame. The mark never applies to
       another frame.

Sample 4 of a window, counting the marked sample as 0, is the on-time sample
of the first pilot symbol at delay 0. Pilot symbol k is then expected at
sample 4 + 2k. The estimator covers delays of -8 to +7 eighth symbols around
this position.

The latency figures hold when pilot windows start at least 2,400 ``clk``
cycles apart and each window's last sample comes at least 2,400 cycles after
the previous window's. Closer marks are legal and take the outcomes under
Unexpected marks, and their blocks then wait. At 22 Mbaud windows start 5,904
cycles apart.

Unexpected marks
----------------

A frame is open from its accepted frame start until its twelfth window is
stored or it is abandoned.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Window mark without a frame mark while no frame is open (after a reset,
       a disable, or an abandoned or completed frame)
     - The window is ignored. Samples are discarded until the next frame
       start.
   * - Window mark on any of samples 1 to 79 of a window (the marked sample
       is 0)
     - The partial window is dropped. A new window starts at this sample in
       the same slot. If the sample also carries a frame mark, the
       frame-start rows below apply instead.
   * - Frame start while the open frame has fewer than 12 windows stored
     - The open frame is abandoned. It gives no correction word, and its
       energy set is cleared. The new frame opens in the other buffer.
   * - Frame start after 12 windows were stored
     - Normal operation. The new frame opens in the other buffer.
   * - Window mark without a frame mark after 12 windows were stored
     - The window is dropped. No write passes word 479 of a buffer.
   * - Frame start while the waiting set is disabled
     - The frame is not opened. Samples are discarded until the next frame
       start. A frame that was open with fewer than 12 windows is abandoned
       as above.
   * - Frame start while the other buffer still holds a frame whose peak
       search or clear has not started
     - The frame is not opened, as for a disabled set. This only happens when
       frames follow each other faster than their blocks can run.
   * - Samples outside windows
     - Discarded.

Configuration
=============

Software writes the working registers over the ring. A write to ``COMMIT``
copies registers 0x0 to 0x5 into the held set, which the ring side then sends
to the core. The core keeps the last set it received as the waiting set. At
every frame start that opens a frame the waiting set is copied into that
frame's record, and the record serves the whole processing of the frame. A
frame start that is not opened takes no buffer and no record. A frame
therefore never sees a set that is half written or that changes while it is
processed.

The held set (31 bits: enable, shift, step and seed) crosses into ``clk``
with a four-phase request and acknowledge handshake. The ring side starts a
transfer when no transfer is running and one of these holds:

* a ``COMMIT`` has not yet been sent
* its own reset has just ended (the defaults are sent)
* the core's ``cfg_needed`` level, synchronized into ``ring_clk``, is high

The core holds ``cfg_needed`` high from its reset until it has received a
full set. A committed set reaches the waiting set within 24 ``ring_clk``
cycles of the ``COMMIT`` data byte, including the wait for a running
transfer. It applies from the first frame start after that. After a core
reset the held set reaches the waiting set within 24 ``ring_clk`` cycles of
the rise of ``rst_n``.

Correction word
===============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [31]
     - estimate valid
     - 1 when the word carries an estimate
   * - [30:16]
     - timing
     - 15-bit two's complement, units of 1/2048 symbol
   * - [15:0]
     - frequency
     - 16-bit two's complement, units of 1/256 bin

A word with no estimate has all 32 bits at 0. This is the case when the frame
made no energy write, its maximum energy is 0, or a refinement denominator is
0. In revision A1 with change A a frame whose 12 windows are all erased makes
no energy write. A positive timing means that the pilots lie later than
sample 4 + 2k. A frequency f estimates a residual carrier frequency of
f x ``BIN_STEP`` / 2^20 cycles per symbol, since the bins are
``BIN_STEP`` / 4096 cycles per symbol apart. The computation of both fields
is given in the specification.

One word is produced for every frame that was opened, stored 12 windows and
was not abandoned. At 8 lanes, with the window spacing given under Windows
and no earlier word waiting at the port, a word comes 2,375 cycles after the
last sample of the frame's twelfth window (B0: 2,377), and a word whose
maximum is 0 (no energy write, as when all 12 windows are erased) 27 cycles
sooner. Both are within the limit of 2,600 cycles. The latency is counted
from the ``clk`` edge that accepts the last sample of the twelfth window to
the first edge at which ``corr_valid`` is sampled 1.

Valid and ready
---------------

* A word is transferred on a ``clk`` edge at which ``corr_valid`` and
  ``corr_ready`` are both 1.
* While ``corr_valid`` is 1 and ``corr_ready`` is 0, ``corr_valid`` stays 1
  and ``corr_data`` holds.
* One newer word may wait behind the word at the port. A newer word replaces a
  waiting one, which is then never presented.
* The waiting word is presented at the edge that transfers the word at the
  port, so ``corr_valid`` stays 1.
* The peak search never waits for the port. Words are never reordered.
* ``corr_valid`` is 0 during a core reset, and ``corr_data`` is 0 from a
  core reset until the first word is presented.
* ``corr_data`` changes only at an edge that presents a word. While
  ``corr_valid`` is 0 it holds the last word presented.

Register ring
=============

The node registers every byte, so ``ring_out_data`` and ``ring_out_valid``
repeat ``ring_in_data`` and ``ring_in_valid`` one ``ring_clk`` cycle later. A
packet is two bytes on consecutive valid cycles, a header and then a data
byte. The byte count restarts whenever ``ring_in_valid`` is 0, and packets may
follow each other with no gap. A header that is not followed by a valid byte
has no effect and is forwarded.

.. list-table:: Packet header
   :header-rows: 1

   * - Bits
     - Field
   * - [7]
     - 1 for a write, 0 for a read
   * - [6:4]
     - node address (this node is 3)
   * - [3:0]
     - register address

* A write to this node updates the register and is forwarded unchanged.
* A read of this node leaves the node with its data byte replaced by the
  register value, one cycle after the data byte arrived.
* Packets for other nodes pass unchanged.

Registers
---------

All registers are 8 bits on ``ring_clk``. Unused bits read 0. Addresses 0x9
to 0xF read 0, and writes to them and to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 10 46 16 10

   * - Address
     - Name
     - Fields
     - Reset value
     - Access
   * - 0x0
     - CTRL
     - [0] enable
     - 0x00
     - rw
   * - 0x1
     - SHIFT
     - [3:0] energy shift
     - 0x04
     - rw
   * - 0x2
     - STEP
     - [7:0] bin step, 1/4096 turn per symbol
     - 0x39 (57)
     - rw
   * - 0x3
     - SEED0
     - [7:0] ``SCR_X[7:0]``
     - 0x09
     - rw
   * - 0x4
     - SEED1
     - [7:0] ``SCR_X[15:8]``
     - 0x5B
     - rw
   * - 0x5
     - SEED2
     - [1:0] ``SCR_X[17:16]``
     - 0x03
     - rw
   * - 0x6
     - COMMIT
     - a write with any data copies 0x0 to 0x5 into the held set and sends
       it; reads 0
     - 0x00
     - wo
   * - 0x7
     - STATUS
     - [0] core out of reset, [1] core enabled, [2] accumulate overflow
       (revision A1 with change B, else 0), [7:3] 0
     - 0x00
     - ro
   * - 0x8
     - ID
     - [7:0] design identifier
     - 0xD7
     - ro

``SCR_X`` is the x state of the scrambler at the frame's first pilot symbol.
The default is the value for Gold code 0. STATUS bit 1 is 1 while a frame is
open or the waiting set is enabled. Both STATUS bits reach the ring through a
two-flop synchronizer, so they follow the core about three ``ring_clk``
cycles late.

.. list-table:: STATUS (0x7)
   :header-rows: 1
   :widths: 10 24 22 44

   * - Bit
     - Name
     - Revision
     - Meaning
   * - 0
     - core out of reset
     - all
     - the core has left its reset
   * - 1
     - core enabled
     - all
     - a frame is open or the waiting set is enabled
   * - 2
     - accumulate overflow
     - A1 with change B (0 in A0 and in A1 with change A alone)
     - sticky, set when an energy read-add-write saturates, cleared only by
       a core reset
   * - 7:3
     - none
     - all
     - 0

Bit 2 is set by every read-add-write whose sum old + e reaches 2^32, which
stores 2^32 - 1, in any frame, also one that is later abandoned. With change
A, the writes of an erased window are not made and cannot set it. A read
whose data byte is sampled at the fourth ``ring_clk`` edge after the setting
write, or later, returns 1. The bit is therefore 1 in every STATUS read that
starts after ``corr_valid`` has risen for a frame with a saturated
accumulate. Neither a read nor a register write clears it.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - Sample stream
     - ``s_axis_tready`` is 0 during the reset and goes to 1 within three
       rising edges of ``clk`` after ``rst_n`` rises. Frames are not opened
       until the core has received a set and a frame start arrives.
     - ``s_axis_tready`` stays 1. From the third rising edge of ``clk``
       after ``ring_rst_n`` falls, the open frame and every stored frame
       whose peak search has not started are abandoned with their sets
       cleared, and frame starts are not opened until an enabled set arrives
       after the reset.
   * - Correction word
     - ``corr_valid`` is 0. Frames in progress and words in the output
       stages are lost. Both energy sets are cleared before the first block.
     - A word already formed is still delivered. Abandoned frames give no
       word.
   * - Register ring
     - Unaffected. STATUS reads 0 in bits 0 and 1. The core holds
       ``cfg_needed`` high from the reset until it has a set, and the ring
       side resends the held set.
     - ``ring_out_valid`` and ``ring_out_data`` are 0 and incoming bytes are
       dropped, so the ring is broken at this node. The registers and the
       held set return to their reset values, which are sent to the core when
       the reset ends. The node leaves reset through its own synchronizer,
       two ``ring_clk`` edges after ``ring_rst_n`` rises, and a packet whose
       header arrives before then is dropped whole.

A ring reset reaches the core as a level through a two-flop synchronizer on
``clk``, so the core sees it two edges late, as described below. A core reset
of any length, even one shorter than a ``ring_clk`` period, is followed by a
resend, because ``cfg_needed`` stays high until the core has a set.

.. list-table:: STATUS bit 2 at the resets, revision A1 with change B
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - STATUS bit 2
   * - Core reset alone
     - The flag is cleared when ``rst_n`` falls and is 0 when the core leaves
       reset. Reads whose data byte is sampled at the fourth ``ring_clk``
       edge after the fall of ``rst_n``, or later, return 0 until the flag is
       set again. Earlier reads may return the old value.
   * - Ring reset alone
     - The flag is kept, but its synchronizer restarts from 0 with the node.
       The first read that the node serves (header at the third ``ring_clk``
       edge after ``ring_rst_n`` rises) returns 0 in bits 0, 1 and 2. Reads
       whose header arrives at the fourth edge or later return the flag.
   * - Both
     - 0 until the flag is set again.

Ring reset in the core
----------------------

Edges are counted here from the first rising edge of ``clk`` after
``ring_rst_n`` falls. The ring side is reset at once. The synchronized level
is high in the core after the second edge, and the core acts on it from the
third. While it is high, the enable in the waiting set and in both frame
records is held at 0, so only a set received after the ring reset can enable
the core. The level falls two edges after the ring node leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Core
   * - first and second
     - Works as before the fall. A frame start is opened if the waiting set
       is enabled and the other buffer is free, and it abandons the open
       frame as at any other time. Samples are stored into the open frame.
   * - third
     - The open frame, also one opened on the first two edges, and every
       stored frame whose peak search has not started are abandoned. Each
       gives no word, and its set is cleared.
   * - third and later, while the level is high
     - Frame starts are not opened, and samples are discarded.

A fall of ``ring_rst_n`` within the synchronizer's setup time before the first
edge may be taken one edge later. A frame start on the third edge may then
still be opened, and it is abandoned at the fourth.

An abandoned frame keeps its buffer until the clear of its set starts, and a
block of it that is running ends first. A frame start that needs that buffer
is refused until then, as for any frame start whose other buffer is taken
(see Unexpected marks). In two cases the release can be placed from the
sample stream alone, counting from the last sample of the frame's last stored
window.

* The blocks of the earlier windows have ended, and the frame start that
  abandons the frame is accepted 3 to 5 cycles after that sample. The clear
  starts on the fifth ``clk`` edge after the abandoning frame start, so a
  frame start that needs the buffer is refused up to that edge and opened
  from the next.
* The block of that window is running when the frame is abandoned. A frame
  start that needs the buffer is refused up to 2,304 cycles after that sample
  and opened from 2,400 cycles after it (at 8 lanes).

A frame opened on the first or second edge takes a buffer like any other
frame, so the next frame start needs the buffer of the frame that was open
before it. Both buffers are free at most 2,500 ``clk`` cycles after
``ring_rst_n`` falls (at 8 lanes), so the first frame start with an enabled
set from then on is opened. The bound is a block that starts on the third edge
and runs for 2,304 cycles, about 35 cycles until its last write lands, and the
128-cycle clear of its set, after which the other buffer is released within a
few cycles. At 6 or 7 lanes it is the block length plus 200 cycles.

The ring side also resets its copy of the held set and drops its request at
once. A set transfer that the ring reset meets ends in one of three ways,
depending on when the core takes the set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Core takes the set
     - Waiting set
   * - before ``ring_rst_n`` falls
     - The sent set. Frame starts on the first two edges use it.
   * - on the first or second edge
     - The reset defaults (disabled) in place of the sent set, because the
       ring side's copy is reset under the transfer. A frame start on the
       second edge after a take on the first is not opened. When
       ``ring_rst_n`` falls just before the first edge, that take may give a
       mix of the two sets, and the frame start may then be opened.
   * - not at all
     - The set that the core held before.

With no transfer running, the core takes a committed set more than 3 and at
most 5 ``ring_clk`` cycles after the ``ring_clk`` edge that samples the
``COMMIT`` data byte. In every case the enable is 0 from the third edge, and
the defaults that the ring side sends when the reset ends replace the waiting
set. The set of an interrupted transfer therefore never serves a frame that
gives a word.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register write during a frame
     - No effect on the core until ``COMMIT``. The committed set applies from
       the next frame start after it reaches the core.
   * - Two ``COMMIT`` writes before the core applies them
     - The later one wins. A frame start takes the last set that the core
       received before it.
   * - ``COMMIT`` during a transfer
     - The running transfer ends with its own data. The new held set is sent
       in a transfer that starts after it. Several ``COMMIT`` writes during
       one transfer give one more transfer, with the last set.
   * - Frame start in the cycle in which the waiting set changes
     - The order is free. The record takes either the old or the new set,
       never a mix.
   * - Frame start during the peak search or a set clear
     - The new frame is stored. Its blocks wait until the peak search or the
       clear has ended.
   * - Frame start while a block of an abandoned frame is running
     - The block runs to its end and all its writes land before its set is
       cleared. The running maximum restarts at the next frame's first block.
   * - Read and write packets back to back
     - Each packet sees the effect of every earlier packet. A read right
       after a write to the same register returns the written value.
   * - STATUS read during a core reset
     - Bit 0 (core out of reset) and bit 1 read 0.
   * - STATUS read within three ``ring_clk`` cycles of a core reset edge
     - The order is free. Either the old or the new value is returned.
   * - STATUS read within three ``ring_clk`` cycles of the write that sets
       the overflow flag (revision A1)
     - The order is free. Bit 2 reads 0 or 1.
   * - Ring reset during a transfer
     - The core keeps the sent set only if it took the set before
       ``ring_rst_n`` fell (see Resets). Either way the core is disabled from
       the third ``clk`` edge after the fall, and the defaults are sent when
       the reset ends.
   * - Frame start on the first or second ``clk`` edge after ``ring_rst_n``
       falls
     - Opened as at any other time, then abandoned at the third edge with no
       word. The next frame start needs the buffer of the frame that was
       open before, and it is refused while that buffer holds an abandoned
       frame, at most until 2,500 cycles after the fall.
   * - Core reset during a transfer
     - The core discards it and raises ``cfg_needed``. The held set is sent
       again after the reset.
   * - New correction word while one is at the port and another waits
     - The waiting word is replaced by the new one.
