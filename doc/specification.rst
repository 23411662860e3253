========================
Didcot-PTE specification
========================

Didcot-PTE is the pilot-aided timing estimator of the DVB-S2X very-low-SNR
demodulator. For every frame it stores the first twelve pilot windows of the
received samples and correlates each window with the 36 known pilot symbols at
16 timing offsets and 32 frequency bins. The energies of these 512 hypotheses
are summed over the frame. The strongest one, refined by parabolic
interpolation on both axes, goes back to the front end's interpolator as one
32-bit correction word per frame.

The block is a flat sky130hd design (``sky130_fd_sc_hd`` cells) of about
38,000 standard cells and eight SRAM macros. The core runs on ``clk`` at
88 MHz, four times the 22 Mbaud top symbol rate, and control arrives on the
chip's 8-bit register ring at 25 MHz (``ring_clk``). Because the block is flat
there is one level. The IR-drop limit is not shared out with a lower level,
and flat timing across a hierarchy does not arise.

The top module is ``pte``. Its only parameter is ``LANES``, the number of
frequency lanes, which is 8 by default and may be 6 or 7. Ports, registers
and the outcome of every unexpected input are given in the interface
specification (``interface.rst``).

Units and data flow
===================

Data enters at the west edge and flows east. The sample writer stores each
pilot window, even and odd samples apart, in the write buffer. The
interpolator reads one even and one odd sample per cycle, forms one symbol per
cycle at the current delay and removes the scrambling. The symbol then passes
from lane to lane, and every lane rotates it by its own bin's phase and sums
36 symbols. The sums drain east into the energy unit, which accumulates their
energies in the four banks at the east end. At the end of a frame the peak
search forms the correction word, and three register stages carry it back to
the west edge. The ring node and its registers sit at the east edge, and the
register values cross into the core through a handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Instance
     - Module
     - Function
   * - ``u_sample_writer``
     - ``pte_sample_writer``
     - AXI4-Stream slave, window and frame tracking, sample writes
   * - ``u_sample_ram_e0``, ``_o0``, ``_e1``, ``_o1``
     - ``pte_sample_ram``
     - frame buffers, one 512 x 32 macro each
   * - ``u_block_ctrl``
     - ``pte_block_ctrl``
     - block sequencing, read addresses, peak search and clear starts
   * - ``u_plscrambler``
     - ``pte_plscrambler``
     - PL scrambling values of the next pilot block
   * - ``u_interp``
     - ``pte_interp``
     - 4-tap polyphase interpolation and descrambling
   * - ``g_lane[i].u_lane``
     - ``pte_lane``
     - bin rotation and 36-symbol coherent sum
   * - ``u_energy``
     - ``pte_energy``
     - squares, shift, saturating read-add-write, running maximum
   * - ``u_energy_ram_0`` to ``_3``
     - ``pte_energy_ram``
     - energy banks, one 256 x 32 macro each
   * - ``u_peak``
     - ``pte_peak``
     - neighbour reads, parabolic refinement, set clearing
   * - ``u_corr_out``
     - ``pte_corr_out``
     - correction word stages and valid/ready output
   * - ``u_ring_node``, ``u_regs``
     - ``pte_ring_node``, ``pte_regs``
     - ring node and register file (``ring_clk``)
   * - ``u_cdc``
     - ``pte_cdc``
     - held set into the core, status out of it
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``pte_reset_sync``
     - reset release in each domain

The SRAMs, clock gates and synchronizers sit behind wrappers. Each SRAM
wrapper holds its macro as ``u_sram``. Every gated unit holds its
``pte_clock_gate`` as ``u_clock_gate``, and the two-flop synchronizers are
``pte_sync`` instances named ``u_sync_*``. The floorplan scripts find these
instances by name.

Block schedule
==============

Each stored window is processed as one pilot block. A block runs
ceil(32/LANES) bin groups. Each group makes 16 passes, one per delay index
``di`` = 0 to 15 in that order, where the delay is d = di - 8 in eighth
symbols. A pass takes the 36 pilot symbols k = 0 to 35, one per cycle, and
passes follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - LANES
     - Groups
     - Block length (cycles)
   * - 8
     - 4
     - 36 x 16 x 4 = 2,304
   * - 7
     - 5
     - 36 x 16 x 5 = 2,880
   * - 6
     - 6
     - 36 x 16 x 6 = 3,456

Lane l (0 is the westmost) in group g works on bin b = g x LANES + l. At 6 or
7 lanes the last group holds bins 32 and up. These are masked, so they make
no energy write and take no part in the running maximum.

Held sample pairs
-----------------

Symbol k at delay d is interpolated from samples m-1 to m+2, with
m = 4 + 2k + floor(d/4). Over one pass these span 74 samples, or 37 even and
odd pairs, against 36 cycles. The interpolator therefore holds the window's
first four pairs (samples 0 to 7) in registers. They are loaded in read cycles
that a pass leaves free. Every pass starts on held samples and reads at most
35 new pairs, so the read port never stalls a pass. Over all k and d the taps
use samples 1 to 77.

Block start
-----------

A block starts when all of the following hold:

* its window is stored, which is 2 cycles after the window's last sample
* its four held pairs are loaded (4 cycles after the window is stored when no
  block runs)
* the 36 scrambling values of that pilot block are held
* no peak search or set clear is running, and the previous block has ended

Blocks of windows that are already stored and whose held pairs are loaded run
back to back, and from one block's first symbol to the next block's first
symbol is then exactly the block length. A running block leaves one free read
cycle per pass, so a window stored in its last four passes starts its block up
to 4 cycles after it ends.

Symbol and sum chains
---------------------

The descrambled symbol enters lane 0 and moves east one lane per cycle
through one register per lane, so no net spans the lane zone. Lane l works on
symbol k one cycle after lane l-1. The lane multiply has two stages and the
accumulate is a one-cycle loop.

Each lane parks its two sums in its own stage of the sum chain. Once the last
lane has loaded, the chain drains east one stage per cycle. The energy unit
therefore receives one (SI, SQ, b) per cycle, highest lane first, in LANES
consecutive cycles of every 36-cycle pass. Parking is needed because a chain
that shifted while the lanes loaded would bring every sum to the energy unit
in the same cycle.

Latency and throughput
----------------------

The correction word must leave within 2,600 cycles of the last sample of a
frame's twelfth window. We budget it at 8 lanes as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - window stored
     - 2
   * - twelfth block
     - 2,304
   * - interpolator, lane and square pipelines with the symbol chain
     - about 20
   * - sum-chain drain
     - 8
   * - last read-add-write
     - 3
   * - neighbour reads and two divisions
     - about 45
   * - output stages
     - 3
   * - total
     - about 2,385

This leaves about 215 cycles (8%) of margin. The figure assumes that the
eleventh block has ended when the twelfth window is stored, which holds under
the window spacing that the interface specification gives for the latency
(section Windows). A word whose maximum is 0 skips the neighbour reads and
divisions. At 22 Mbaud a pilot block
recurs every 36 + 1,440 = 1,476 symbols, which is 1,476 x 4 = 5,904 cycles,
so a block uses 39% of the time between windows.

At 22 Mbaud the samples arrive at 44 Msample/s, one every two cycles. Even and
odd samples alternate between two RAMs, so each sample RAM takes one write
every four cycles.

Memories and address maps
=========================

Sample RAMs
-----------

The four sample RAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Port 0
is used for writes only (``csb0`` = not write, ``web0`` = 0, ``wmask0`` = 4'hF)
and port 1 for reads only (``csb1`` = not read).

.. list-table::
   :header-rows: 1

   * - Instance
     - Frame buffer
     - Samples
   * - ``u_sample_ram_e0``
     - 0
     - even n
   * - ``u_sample_ram_o0``
     - 0
     - odd n
   * - ``u_sample_ram_e1``
     - 1
     - even n
   * - ``u_sample_ram_o1``
     - 1
     - odd n

Sample n (0 to 79) of window j (0 to 11) is written at address
j x 40 + floor(n/2) of the even or odd RAM of the frame's buffer. A frame
fills words 0 to 479, and windows after the twelfth are dropped, so no write
ever passes word 479. The buffer is the parity of the frame count and toggles
at every frame start that opens a frame. A frame start that is not opened
takes no buffer. Frame n is therefore read while frame n+1 is written. The interpolator reads the buffer of the frame being processed. This
is the writer's buffer only for windows of the open frame that are already
stored.

.. list-table:: Sample word
   :header-rows: 1

   * - Bits
     - Contents
   * - [11:0]
     - I, two's complement
   * - [23:12]
     - Q, two's complement
   * - [24]
     - window mark (TUSER bit 0)
   * - [25]
     - frame mark (TUSER bit 1)
   * - [26]
     - erased window (TUSER bit 2)
   * - [27]
     - TUSER bit 3
   * - [31:28]
     - zero

Every sample stores its own TUSER bits as received. Revision A0 never reads
bits 24 to 27 back. They are stored for the respin. Revision A1 with change A
reads bit 26 of each window's first word, the erased mark (section "Respin").

Energy RAMs
-----------

The four energy banks are ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Port 0
reads and writes. Port 1 is tied off (``csb1`` = 1, ``addr1`` = 0).

Hypothesis (di, b) of energy set ``set`` is held in bank b mod 4 at word
``{set, di[3:0], b/4 [2:0]}``. The set is the frame buffer parity of the
frame. Each bank is full at 2 sets x 16 delays x 8 words = 256 words.

A read-add-write uses port 0 of one bank:

* edge R samples the read
* edge R+1 captures the read data in a register at the bank's pins (the data
  is valid after the falling edge)
* edge R+2 loads the saturated sum into the bank's write register
* edge R+3 samples the write

Consecutive sums go to consecutive banks because the bins arrive in
descending order. A bank then takes reads at R and R+4 and writes at R+3 and
R+7, and its port 0 never gets two requests in one cycle. Note that the write
latency must not be a multiple of four, or the write would meet the bank's
next read. Every hypothesis is written once per block, so there is no
read-after-write hazard within a frame.

Algorithms
==========

Interpolation
-------------

For symbol k at delay d, with m = 4 + 2k + floor(d/4) and mu = d mod 4 (0 to
3, in quarter samples), the interpolated value is::

   s = (c0*x[m-1] + c1*x[m] + c2*x[m+1] + c3*x[m+2]) >>> 7

separately for I and Q, where x are the window's 12-bit samples and ``>>>``
is an arithmetic shift right (floor). The coefficients are the cubic Lagrange
weights scaled by 128.

.. list-table::
   :header-rows: 1

   * - mu
     - c0
     - c1
     - c2
     - c3
   * - 0
     - 0
     - 128
     - 0
     - 0
   * - 1
     - -7
     - 105
     - 35
     - -5
   * - 2
     - -8
     - 72
     - 72
     - -8
   * - 3
     - -5
     - 35
     - 105
     - -7

The largest sum of coefficient magnitudes is 152 (mu = 1 and 3), so
abs(s) <= 2,048 x 152 / 128 = 2,432, which is held as 13-bit signed.

Descrambling
------------

Pilot symbol k of block j has a scrambling value R in {0, 1, 2, 3}. The
descrambled symbol is the interpolated one rotated back by R quarter turns,
held as 13-bit signed.

.. list-table::
   :header-rows: 1

   * - R
     - I out
     - Q out
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

Scrambling sequence
-------------------

The scrambler has two 18-bit LFSRs, ``x[17:0]`` and ``y[17:0]``, where bit j
holds the sequence at index i+j. One step is::

   x <= {x[7] ^ x[0], x[17:1]}
   y <= {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]}

Before each step the scrambling value is taken as R = 2*zQ + zI, with::

   zI = x[0] ^ y[0]
   zQ = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11]
        ^ y[12] ^ y[13] ^ y[14] ^ y[15]

This is the PL scrambling value R(i) = 2 z(i + 131072) + z(i) of the DVB-S2
standard (ETSI EN 302 307-1, "Digital Video Broadcasting (DVB); Second
generation framing structure, channel coding and modulation systems for
Broadcasting, Interactive Services, News Gathering and other broadband
satellite applications; Part 1: DVB-S2", section 5.5.4, PL scrambling), with
z(i) = x(i + n) + y(i) mod 2: zI is z(i), and zQ is z(i + 131072), whose x and
y terms are the register bits that hold x(i + n + 131072) and y(i + 131072).

For every frame both registers are reloaded before its first block's values
are generated. The x register takes ``SCR_X`` from the frame's record, which
is the x state at the frame's first pilot symbol (scrambling index 1,440).
Software computes it from the Gold code index n by stepping the initial state
18'h00001 through n + 1,440 steps. The y register takes 18'h247B8, its state at
index 1,440, which is the same for every frame. The default ``SCR_X`` is
18'h35B09 (Gold code 0).

Pilot block j uses the 36 values that start 1,476 x j steps after the reload,
since each block period holds 36 pilot and 1,440 data symbols. The scrambler
holds the current block's 36 values and generates the next block's in a
second buffer while the current block runs (1,440 skipped steps and 36 kept).
At one step per cycle this takes 1,476 of the block's 2,304 cycles, so blocks
can run back to back. A block waits until its 36 values are held. Loading a
seed register avoids stepping the x register from the Gold code index at run
time, which could take hundreds of thousands of steps.

Lane rotation
-------------

The bin step is ``step_b = ((b - 16) * BIN_STEP) mod 4096`` in units of
1/4096 turn per symbol, where ``BIN_STEP`` is the 8-bit register value
(default 57). The phase of symbol k is ``theta = (k * step_b) mod 4096``. The
lane's phase accumulator is reset to 0 at k = 0.

The sine table holds T[r] = round(511 sin(2 pi r / 256)) for r = 0 to 64::

   0, 13, 25, 38, 50, 63, 75, 87, 100, 112, 124, 136, 148, 160, 172, 184,
   196, 207, 218, 230, 241, 252, 263, 273, 284, 294, 304, 314, 324, 334, 343,
   352, 361, 370, 379, 387, 395, 403, 410, 418, 425, 432, 438, 445, 451, 456,
   462, 467, 472, 477, 481, 485, 489, 492, 496, 499, 501, 503, 505, 507, 509,
   510, 510, 511, 511

With n = theta[11:4], q = n[7:6] and r = n[5:0], the cosine and sine are
taken as follows.

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - T[64-r]
     - T[r]
   * - 1
     - -T[r]
     - T[64-r]
   * - 2
     - -T[64-r]
     - -T[r]
   * - 3
     - T[r]
     - -T[64-r]

The lane rotates the symbol by -theta::

   yI = (sI*c + sQ*s) >>> 9
   yQ = (sQ*c - sI*s) >>> 9

The largest value of abs(c) + abs(s) in the table is 722, so
abs(y) <= 2,432 x 722 / 512 < 3,430, which is held as 14-bit signed.

Coherent sums
-------------

Each lane sums its 36 rotated symbols, ``SI = sum(yI)`` and ``SQ = sum(yQ)``
over k = 0 to 35. The sums are 18-bit signed. Their magnitude is at most
36 x 3,440 = 123,840, below 2^17 = 131,072, so they never wrap.

Energy
------

The energy of a sum is::

   e = min((SI^2 + SQ^2) >> SHIFT, 2^32 - 1)

where ``SHIFT`` is the 4-bit register value (0 to 15, default 4).
SI^2 + SQ^2 <= 2 x 123,840^2 = 3.07 x 10^10, below 2^35.

The read-add-write stores new = old + e. If the 33-bit sum carries out, new is
2^32 - 1. The carry out is one named net, ``sat_select``, in ``pte_energy``,
so that the respin can tap it. A frame of full-scale blocks can reach
12 x 3.07 x 10^10 / 2^SHIFT. With a shift of 7 or more this is below 2^32 and
the add never saturates.

The energies of all 512 hypotheses are written in this order: window j, then
group g, then delay di ascending, then bin descending within the group.

Running maximum
---------------

The running maximum is taken from the write registers. A write whose value is
strictly greater than the maximum loads the maximum and its address (di, b),
so ties keep the first address to reach the value. The maximum is cleared (to
0, with no address) at the start of each frame's first block. Energies only
grow within a frame, so the largest value written is the largest final
energy.

Peak search
-----------

The peak search starts after the last write of a frame's twelfth block. If no
write occurred or the maximum is 0, the word carries no estimate. Otherwise,
with the peak at (di0, b0) and E0 = E(di0, b0), each axis is refined on its
own.

* Delay axis: the neighbours are E(di0-1, b0) and E(di0+1, b0), used only if
  di0-1 >= 0 and di0+1 <= 15.
* Bin axis: the neighbours are E(di0, b0-1) and E(di0, b0+1), used only if
  b0-1 >= 0 and b0+1 <= 31.

An axis with a neighbour missing has a fine offset of 0. Otherwise, with Em
the minus neighbour and Ep the plus neighbour::

   num  = abs(Ep - Em)
   den  = 2*E0 - Em - Ep
   q    = floor(num * 128 / den)
   fine = (Ep >= Em) ? q : -q

Because E0 is the largest of the three, den >= num >= 0 and q lies in 0 to
128. A den of 0 on either axis gives a word with no estimate. The division is
a sequential restoring divider. The fields of the word are::

   timing    = (di0 - 8) * 256 + fine_d      (units of 1/2048 symbol)
   frequency = (b0 - 16) * 256 + fine_b      (units of 1/256 bin)

Their packing is given in the interface specification. The peak search never
waits for the output port.

Set clearing
------------

A set is cleared by writing zero to its 128 words in each bank, the four banks
in parallel (128 cycles). This happens:

* after the set's peak search
* when its frame is abandoned
* for both sets after a core reset, before the first block

A clear waits until every read-add-write of its set has landed. A block in
progress runs to its end first, and no new block starts. Every block is
therefore a read-add-write onto a clean set, and no frame depends on which of
its windows were written.

Configuration in the core
-------------------------

The core holds a waiting set, which is the last set received from the ring,
and one frame record per buffer. At every frame start the waiting set is
copied into the new frame's record. The record serves the whole processing of
that frame (scrambler seed, bin step and energy shift), and the frame opens
only if its record is enabled.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk`` (west)
     - 11.36 ns (88 MHz), 40 ns in scan shift
     - everything except the ring side
   * - ``ring_clk``
     - ``ring_clk`` (east)
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ring node, registers, ring side of the crossings

Setup uncertainty is 3% of the period (0.341 ns at 11.36 ns, 1.2 ns at
40 ns) and hold uncertainty 50 ps. Setup is met at ss, 1.60 V, 100 C with
5% OCV, and hold also at ff.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 11.36 ns
     - 40 ns
     - 0
     - 0
   * - ``capture``
     - 11.36 ns
     - 40 ns
     - 1
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1

Resets
======

``rst_n`` and ``ring_rst_n`` are active low. Each passes through its own
``pte_reset_sync``, which asserts asynchronously and releases after two flops
in its own domain. With ``test_mode`` at 1 the synchronizer is bypassed, so
the reset port drives the registers directly.

* A core reset alone stops the data path and drops every frame in progress
  with no correction word. ``corr_valid`` is low and ``s_axis_tready`` is low
  during the reset. After it both energy sets are cleared before the first
  block. The core raises ``cfg_needed`` and stays disabled until it has
  received a full set and a frame start arrives. The ring side keeps working
  and resends its held set.
* A ring reset alone returns the working registers and the held set to their
  defaults, which disable the estimator. The synchronized ring-reset level
  forces the enable off in the core while it lasts, so the open frame is
  abandoned with its set cleared and no word. The ring node forwards nothing
  while in reset. Its packet framing follows every valid byte also in reset,
  so a packet whose header arrives while the node is in reset is dropped
  whole: its data byte is neither served nor forwarded. When the reset ends
  the defaults are sent to the core.
* With both in reset the block is idle. Each side leaves reset on its own
  clock, and the two rules above then apply.

In revision A1 only a core reset clears the overflow flag of change B, and a
ring reset restarts its synchronizer (section "Respin"). The port-level
detail is given in the interface specification.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - held set (31 bits: enable, shift, step, seed)
     - ``ring_clk``
     - ``clk``
     - four-phase request and acknowledge, each through ``pte_sync``
   * - ``cfg_needed``
     - ``clk``
     - ``ring_clk``
     - ``pte_sync``
   * - ring-reset level
     - ``ring_clk``
     - ``clk``
     - ``pte_sync``
   * - core out of reset, core enabled
     - ``clk``
     - ``ring_clk``
     - ``pte_sync``, one bit each
   * - overflow flag (revision A1, change B)
     - ``clk``
     - ``ring_clk``
     - ``pte_sync``

The held set is stable from the rise of the request to the rise of the
acknowledge. The ring side sends it after a COMMIT, after its own reset ends,
and whenever the synchronized ``cfg_needed`` is high and no transfer is
running. The core holds ``cfg_needed`` high from its reset until it has
received a full set. A core reset shorter than one ``ring_clk`` period is
still seen this way, because the level lasts until the set arrives.

While the synchronized ring-reset level is high, the enable in the core's
waiting set and in both frame records is forced to 0. Only a set received
after the ring reset can enable the core again.

Every crossing is bounded in the constraints by ``set_max_delay 11.36`` with
``set_false_path -hold``. The bound keeps each crossing path within one core
period, so the held set has settled before its request has passed the
synchronizer. Hold does not apply between asynchronous clocks.

Clock gates
===========

``pte_clock_gate`` wraps ``sky130_fd_sc_hd__sdlclkp`` (``GATE`` is the
enable, ``SCE`` is ``scan_en``). Gates sit on the interpolator, the lanes
(one shared gate or one per lane), the energy unit and the peak search. Each
is enabled while its unit has work, which is only during blocks and at frame
ends. B0 adds gates on every SRAM port and on registers that load in few cycles
(section "Revision B0").

Test
====

The design has full scan in eight core chains on ``clk`` (``scan_in[7:0]``,
``scan_out[7:0]``) and one ring chain on ``ring_clk`` (``scan_in[8]``,
``scan_out[8]``). Both are shifted at 25 MHz on the functional clock ports.
``test_mode`` is 1 in capture and shift, and ``scan_en`` enables the shift
and the clock gates' test input. No chain mixes clocks or ends on a
synchronizer's first stage. The RTL ties ``scan_out`` low and the flow
stitches the chains.

With about 4,700 flops, mostly in the core, a core chain holds about 590
flops and one load takes about 590 x 40 ns = 24 us.

Spare cells
===========

The flow places spare cells after global placement and before the clock tree.
A cluster holds two inverters, two NAND gates, a NOR gate, a mux, an antenna
diode and a resettable scan flop (``sdfrtp``) in A0, and one gate of each kind
in B0, which is no base of a respin. The spares are at least 2% of the
instances, and every standard cell is within 80 um of a spare gate and of a
spare flop. Spare flops near the ring logic are on ``ring_clk`` and the rest
on ``clk``, and all are on the scan chains.

A square grid of spare sites keeps every point within 80 um if the pitch is
at most 80 x sqrt(2) = 113 um. Over the 0.93 mm2 of free core area that is
about 73 sites, and about 100 once the narrow channels are counted. The flow
places sites on a 100 um grid and adds one wherever a cell, or any point of
the free core, lies further than 65 um from a site, since the repairs after
the spare stage place buffers in channels that held no cell when the spares
were placed.

Respin
======

Revision A0 is the base. Revision A1 is a metal-only respin, made by a script
on the routed A0 database that uses only spare cells and metal. Every
placement and every layer through li1 stays, and only mcon, met1 to met5 and
the vias change. A1 is signed off as ``pte_a1`` under the same limits as
``pte``, and a layer XOR of the two GDS files is clean through li1. Both
revisions ship.

A1 carries two changes. Change A waits for the front-end owner's approval, so
each change can be built alone, and with both the behaviour is the union of
the two. Everything that this section does not change is as in A0, including
the ID register (0xD7), the block schedule and every latency.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Build
     - Erased windows (TUSER bit 2)
     - ``STATUS[2]``
   * - A0
     - ignored
     - reads 0
   * - A1, change A alone
     - skipped, as below
     - reads 0
   * - A1, change B alone
     - ignored
     - overflow flag, as below
   * - A1, changes A and B
     - skipped, as below
     - overflow flag, counting only writes that are made

ECO cuts are made at register inputs. The only macro pins that gain a
connection are the unused read outputs ``dout1[26]`` of the two even sample
RAMs. A new wire that still breaks an antenna rule after routing takes a spare
antenna diode. On the A1 layout the router needed none. The gate-level plan is kept in
the respin notes.

Erased windows (change A)
-------------------------

The front end marks a pilot window as erased with TUSER bit 2 of the window's
first sample, which is the accepted sample that carries the window mark (TUSER
bit 0) and starts the window in its slot. For a frame's first window this is
the frame-start sample. When a window mark inside a window restarts the
window, the mark of the new first sample counts. Bit 2 of every other sample
has no effect, as in A0.

* An erased window is stored and counted like any other. It is one of the
  frame's twelve windows, and its block runs at its usual time and for its
  usual length.
* Its block makes no energy write. Every read-add-write of the block reads
  its bank as usual, but the write is dropped, so the set keeps the energies
  of the other windows and the running maximum does not see the block.
* The energy of each hypothesis is therefore the sum over the frame's windows
  that are not erased, in the same order and with the same saturation as in
  A0. The running maximum, its tie rule, the peak search, the refinement and
  the no-estimate rules work on these sums unchanged.
* A frame whose twelve windows are all erased makes no energy write. Its
  maximum stays at 0 from its clear at the first block, so its peak search
  gives a word with no estimate (all 32 bits 0). The word is presented like
  any other, with the latency of a word whose maximum is 0, and the set is
  cleared after it.
* An erased window in a frame that is later abandoned changes nothing. The
  frame gives no word and its set is cleared, as in A0. A mark applies only to
  its own window, so it never reaches a block of another frame.

The mark is bit 26 of word j x 40 of the even sample RAM, which the
interpolator reads with held pair 0 of window j. It is kept per held-pair
bank, so the mark of the next window can be loaded while a block runs. The
energy unit takes the mark of the block in the slot stage while the sums of
delay indices 0 to 7 arrive. The slot stage moves to the next block only
during a block's last pass (delay index 15), after those sums, so the mark
stays with its block until the block's last write. A set mark clears the
valid bit of the write stage, which drops the bank write of every sum of the
block. Clear writes and peak reads do not pass this stage.

Overflow flag (change B)
------------------------

``STATUS[2]`` is a sticky flag that an energy accumulate has saturated. It is
set by every read-add-write whose 33-bit sum old + e carries out, which is
the case that stores 2^32 - 1. This covers writes into frames that are later
abandoned, and writes made during a ring reset, since a running block runs
to its end. A limited energy e = 2^32 - 1 does not set the flag by itself
(old + e must reach 2^32). With change A, a dropped write never sets it.
Clear writes and peak reads never set it.

Only a core reset clears the flag. A STATUS read, a register write and a ring
reset leave it set.

The flag is one flop in the ``clk`` domain. It reaches the ring through a
two-flop synchronizer (``pte_sync``) whose flops are reset with the ring
node. Since the flag is a sticky level, a plain synchronizer carries it. The
first stage can miss the first ``ring_clk`` edge after the set, and the
second stage and the node's read register follow, so a STATUS read whose data
byte is sampled at the fourth ``ring_clk`` rising edge after the setting
``clk`` edge, or later, returns 1. With the crossing bound that is at most
4 x 40 + 11.36 = 172 ns after the setting write. The peak search of a frame
whose maximum is not 0, with the output stages, takes at least 31 cycles
(352 ns) after the frame's last write, so the flag is visible in every STATUS read that starts after
``corr_valid`` has risen for a frame with a saturated accumulate.

.. list-table:: Flag and synchronizer at the resets
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Flag (``clk``)
     - Synchronizer (``ring_clk``)
   * - Core reset alone
     - Cleared when ``rst_n`` falls (asynchronous assertion) and held at 0
       during the reset, so it is 0 when the core leaves reset.
     - Not reset. It passes the 0 within three ``ring_clk`` edges of the
       fall of ``rst_n``.
   * - Ring reset alone
     - Kept, and still set by any saturating write.
     - Both flops at 0 until the node leaves reset, two ``ring_clk`` edges
       after ``ring_rst_n`` rises. They refill from the flag in the next two
       edges, so the first read that the node serves returns 0.
   * - Both resets
     - Cleared.
     - At 0.

The values that STATUS reads return around each reset are given in the
interface specification, section "Resets".

Floorplan
=========

::

                          north edge: no pins
     +-------------------------------------------------------------------+
     | [ e0 512x32 MX ][ e1 512x32 MX ]         [ bank0 R0 ][ bank1 R0 ] |
   W | writer  interpolator, scrambler  lanes   energy, peak             | E
     | [ o0 512x32 R0 ][ o1 512x32 R0 ]         [ bank2 MX ][ bank3 MX ] | ring, regs, test
     +-------------------------------------------------------------------+
                          south edge: no pins

The outline is about 3:1 with its long axis east-west, following the data
flow. The long north and south edges carry no pins, since the neighbouring
blocks own them. Samples and the correction word use the west edge and the
ring and test ports the east edge.

Area and outline
----------------

Utilization is defined as the standard-cell area (logic, buffers, clock tree,
taps and spares, with no fill or decap) over the core area less the macro
footprints. The target is 46%, measured by the project's own script.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - 512 x 32 macros
     - 4 x 683.10 x 416.54 um
     - 1.138 mm2
   * - 256 x 32 macros
     - 4 x 479.78 x 397.50 um
     - 0.763 mm2
   * - standard cells (estimate)
     - about 38,300 cells
     - 0.43 mm2
   * - free core area at 46%
     - 0.43 / 0.46
     - 0.935 mm2
   * - core area
     - 1.901 + 0.935
     - 2.836 mm2
   * - core at 3:1
     - sqrt(2.836 / 3) = 0.972 mm high
     - 2.92 x 0.97 mm

Sign-off's own utilisation figure counts the macros. For this layout it reads
about (0.43 + 1.90) / 2.83 = 82%, which is the same design at 46% on the
project's definition. A routing margin of about 20 um lies between the core
and the die on every side.

The outline is fixed at RTL freeze: 351 rows of 6,493 sites, a 2,986.8 x
954.7 um core and a 3,026.3 x 992.8 um die, which every revision keeps. The
flow takes it as given and no longer derives it from the cell area. With the
RTL of release 1.4 the floorplan check projects 46.0% for A0 at the end of
the flow.

Zones
-----

The macros sit against the core's north and south edges, 60 um apart within
each group. The sample RAMs form a 2 x 2 group at the west and the energy
banks a 2 x 2 group at the east.

.. list-table::
   :header-rows: 1

   * - Zone
     - Derivation
     - Size
   * - sample RAM group width
     - 2 x 683.10 + 60
     - 1,426 um
   * - energy RAM group width
     - 2 x 479.78 + 60
     - 1,020 um
   * - sample RAM channel
     - 970 - 2 x 416.54
     - 137 um wide, 0.195 mm2
   * - energy RAM channel
     - 970 - 2 x 397.50
     - 175 um wide, 0.178 mm2
   * - gaps between macros
     - 2 x 60 x 416.54 + 2 x 60 x 397.50
     - 0.098 mm2
   * - lane zone
     - 2,920 - 1,426 - 1,020
     - 474 um wide, 0.460 mm2

The zones add up to the free area of 0.931 mm2. The lanes take about 20,800
cells, or about 0.23 mm2 at the average cell size. At 46% they need about
0.51 mm2, so they fill the full-height lane zone and spill into the mouths of
both channels. The interpolator sits in the sample RAM channel and the energy
unit and peak search in the energy RAM channel. The ring node, registers and
test logic sit at the east end.

Macro placement
---------------

* The north sample RAMs are mirrored (MX) and the south ones are not (R0), so
  port 1's read data (``dout1``, on the macro's top edge) faces the channel.
* Seven of the nine port 1 address pins and the whole of port 0 face the die
  side or the 60 um gaps. Their registers sit in those gaps, and the write
  port is also reached through the routing margin. Pins that cannot meet the
  views' 0.04 ns slew limit are listed as macro pins with the SDC's maximum
  transition.
* The north energy banks are not mirrored (R0) and the south ones are (MX),
  so port 0 on the bottom edge faces the channel. Their capture and write
  registers sit at the pins.
* The two macro heights differ by 19.04 um. Vertical positions follow the
  kit's 6.9 um placement grid for these macros, so both kinds cannot sit flush
  with the core edge. Any sliver under 14 um between a macro and the core edge
  is blocked.
* Halos surround the macros, and soft blockages sit at the channel mouths.
* The macros obstruct met1 to met4, so only met5 crosses them.

Pins
----

The west edge carries 74 pins and the east edge 40. On every second met3
track (1.36 um) the west pins take about 101 um of the 137 um sample RAM
channel mouth, and the east pins about 54 um of the 175 um energy RAM channel
mouth.

The correction word travels about 2.3 mm from the peak search to the west
edge. Buffered wire costs about 1.2 ns/mm at ss, so the trip takes about
2.8 ns in all. Three register stages carry it, so the last stage sits at the
west pins and every hop stays short.

Power grid
==========

The grid uses met1 rails, met4 vertical straps between the macros and met5
horizontal straps over everything. Met5 carries the grid and the block's
supply pins, and signals and clocks stay on met1 to met4. The macros' rings
are reached from met5 through their met4 sides. The chip grid joins the met5
straps at their ends on the west and east edges, and IR drop is judged with
the sources there.

The limit is 3% of 1.8 V, 54 mV, on each rail. Power is estimated at 8 x 5 mW
= 40 mW for the macros (the rated figure per macro) and 30 to 50 mW of logic,
so each rail carries up to 90 mW / 1.8 V = 50 mA.

A strap set fed at both ends that draws its current evenly along its length
drops I x R / 8 at the middle, where R is the end-to-end resistance of all
straps of that net in parallel. Met5 has 0.0285 ohm per square.

* The full 54 mV allows R = 8 x 54 mV / 50 mA = 8.6 ohm, which needs at
  least 0.0285 x 2,920 / 8.6 = 9.6 um of met5 width per net.
* We size met5 for a share of 9 to 18 mV, which leaves the rest to met4, the
  vias and the rails. That takes 29 to 58 um of met5 width per net over the
  970 um core height.

These drops are estimates. The macro power is an assumed figure and the logic
power will come from the workload simulation's activity.

Timing budgets
==============

All timing is planned at ss, 1.60 V, 100 C. Port budgets count from the mean
clock arrival at the port registers, and every output is driven straight from
a register.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside, after setup uncertainty
   * - sample and ``corr_ready`` inputs
     - 4.5 ns of 11.36 ns
     - 11.36 - 4.5 - 0.34 = 6.5 ns
   * - ``s_axis_tready`` and correction word outputs
     - 5.0 ns of 11.36 ns
     - 11.36 - 5.0 - 0.34 = 6.0 ns
   * - ring inputs and outputs
     - 20 ns of 40 ns
     - 40 - 20 - 1.2 = 18.8 ns
   * - crossings
     - none
     - 11.36 ns (``set_max_delay``)

Half-cycle SRAM read
--------------------

The energy banks present read data after the falling edge, so the capture
register at the pins has half a cycle. The falling edge is at 5.68 ns and the
typical view gives 0.48 ns from clock to data at its largest load. With 10%
added and the macro's clock arrival, we plan with data about 6.3 ns after the
rising edge. That leaves 11.36 - 0.34 - 6.3 = 4.7 ns, or about 4.4 ns after
the register's setup and the short wire from the pins. This figure rests on
the macros' typical-only views (1.8 V, 25 C) and is an estimate. The same
holds for every path that starts or ends at a macro pin, including the
sample reads.

The capture, the shared saturating add and the write register form one cycle
with about 500 um of wire each way between the banks and the adder.

Adders and multipliers
----------------------

A full-adder carry takes 0.37 to 0.88 ns at ss. A ripple adder would take 7
to 16 ns for the 18-bit lane accumulate and 12 to 29 ns for the 33-bit energy
add, against 11.36 - 0.34 = 11.02 ns, so both are log-depth adders. If
the accumulate loop fails timing, the fallback is to keep the sum in
signed-digit form, whose addition is free of carry propagation and so has a
constant depth, with one conversion to two's complement after symbol 35 (see
"Circuit Design and Performance Analysis of a Fast Floating-Point
Multiplication-Add Fused Unit", chapter 2, section 3). The lane multiply, the
interpolator multiply-accumulate and the energy squares each take two stages.

Size estimate
=============

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 8 lanes
   * - sample writer, RAM wrappers
     - 1,000
   * - block control, scrambler
     - 1,500
   * - interpolator with its held pairs
     - 5,500
   * - lanes, 8 x 2,600
     - 20,800
   * - energy unit
     - 4,500
   * - peak search, divider, output
     - 3,000
   * - ring node, registers, crossings
     - 2,000
   * - total
     - about 38,300, with about 4,700 flops

``LANES`` is set after the first synthesis to come nearest 38,000 cells, and
that synthesis sets the floorplan figures again.

The runs give a smaller block than this plan. The frozen RTL synthesizes to
32,062 cells at 8 lanes (5,282 registers), which is the largest lane count, so
the plan's 38,000 cells cannot be reached without adding logic that serves no
function. The lanes came out close to their estimate (21,216 cells, 2,652 a
lane). The interpolator (3,977 against 5,500), the energy unit (2,488 against
4,500) and the peak search with its output (2,283 against 3,000) came out
smaller, and the ring node, registers and crossings took about 400 cells
against 2,000. The plan's figures for these units were allowances set before
their RTL existed, and the difference lies there, not in the lanes.

The layout adds scan, the clock trees, repair buffers, hold buffers and
spares. The routed block of release 1.4 holds 44,298 standard cells without
taps and fill, of which 1,575 are spare gates and flops (run r36). This is the
size that chip integration sees.

Revision B0
===========

Revision B0 is the 100 MHz speed grade, a new base stepping signed off as
``pte_b0``. It carries A1's function, changes A and B, and keeps every port,
register and cycle behaviour of the interface specification, so it drops
into A1's slot on the chip. Its RTL is A1's patched RTL with B0's own patches
in ``b0/``, which the build applies to a copy under ``build/b0``. Everything
that this section does not change is as in A1.

Clocks and timing budgets
-------------------------

``clk`` runs at 100 MHz (10.0 ns) in ``func`` and ``capture``, four times a
25 Mbaud top symbol rate, with 0.30 ns of setup uncertainty and 50 ps of hold
uncertainty. Scan shift and ``ring_clk`` stay at 25 MHz. Corner, OCV and port
budgets are A0's.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside, after setup uncertainty
   * - sample and ``corr_ready`` inputs
     - 4.5 ns of 10.0 ns
     - 10.0 - 4.5 - 0.3 = 5.2 ns
   * - ``s_axis_tready`` and correction word outputs
     - 5.0 ns of 10.0 ns
     - 10.0 - 5.0 - 0.3 = 4.7 ns
   * - ring inputs and outputs
     - 20 ns of 40 ns
     - 40 - 20 - 1.2 = 18.8 ns
   * - crossings
     - none
     - 10.0 ns (``set_max_delay``)

With 5% OCV on a clock tree of about 4 ns, the launch and capture clocks of
a port path differ by about 0.4 ns at ss, which the inside figures must also
hold.

RTL changes
-----------

Each change removes a path that missed 10.0 ns in the trial of A1's RTL (run
r21) or after its clock tree, and each keeps the cycle behaviour at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Unit
     - Change
     - Cause
   * - sample writer
     - Each write is taken into registers beside the port and reaches the
       registers at the RAM pins a cycle later, with the window count one
       cycle later to match. A frame's record is written one cycle after its
       start from copies of the waiting configuration.
     - port paths to registers 0.7 to 1.4 mm away
   * - correction port
     - The next word is chosen from registers, and ``corr_ready`` only
       selects between it and the word held.
     - ``corr_ready`` through the choice of word
   * - lanes
     - The complex multiply sums radix-4 Booth rows of both products of a
       component in carry-save form, and the next stage resolves the carry.
       The bin step takes Booth rows of the offset, the accumulators clear a
       cycle ahead of a pass, and the adders are prefix networks.
     - one-cycle 13 x 10 multiplies and the add behind them
   * - interpolator
     - The tap products are signed-digit rows of the taps, reduced in a
       carry-save tree over one more stage, with the fraction decoded a stage
       early. The erased mark is registered at the RAM output with its pair
       (finding ECO-2 of the respin review).
     - the four-tap products and their sum in one stage
   * - block control
     - A sample read is decided from the current slot, with window bases in
       steps of eight words, the frame step and shift are copied from the
       live record every cycle, and ``drained`` reads only the registered
       busy copies.
     - ``start`` and the slot adders on the read address, and the frame
       release path
   * - peak search
     - The axis terms are formed in two register stages, the divider is
       non-restoring, and the result registers run on the free clock.
     - the axis select into the divider, and a gated tree that reached the
       west edge
   * - energy unit
     - The sums are squared as magnitudes in 6-bit digits and added in two
       halves.
     - the square and its add in one stage

The interpolator's extra stage and the writer's extra write stage add two
cycles: the latency from the last pilot sample to ``corr_valid`` is 2,377
cycles at 8 lanes, against 2,375 in A1, and a block still takes 2,304 cycles.

Floorplan, scan and clocks
--------------------------

B0 keeps A0's outline (351 rows of 6,493 sites, a 3,026.3 x 992.8 um die),
its pin edges and the pin window of each edge, its macro places and its power
grid. The pin placer orders the pins within each window by the placement, so
B0's order differs from A0's. Scan keeps
eight core chains on ``clk`` and one ring chain. Each core chain is a loop
across the block: west along the south half of a band and back east along its
north half, so that it starts and ends near the scan ports at the east edge.
A0's strips along the block put the westmost chain's ends 2.9 mm from those
ports, which 10.0 ns does not allow. A loop may end on a flop that stays
unknown after a reset, so each core chain's scan output passes an AND gate
with ``scan_en`` and reads 0 outside shift.

The clock tree is the tree builder's. A clock port whose root the builder
places within 50 um of the pin gets no port buffer. Designed tops with a
trunk and copies of clock gates were tried and are recorded in run r25.
Moving the peak search's result registers to the free clock took its gated
tree out of the west end, which had set the depth of B0's first trees.

A last stage on the routed database, which A0 runs too, gives the driver of
every net within 20% of the slew limit the next larger cell and routes the
changed nets again, because sign-off's extraction reads some long nets up to
16% slower than the flow's. It also moves spare tie cells that legalization
pushed far from their clusters back to them, and routes a net that stays
near the limit again on met3 and met4, or back under met3 where that breaks
an antenna rule (run r24). A net whose driver cannot grow then drives its
worst pin and a buffer beside it for the other loads. A register drives only
the buffer, and so does a gate whose loads all lie within 50 um of each other
(run r36). A net still near the limit gets a buffer halfway along its wire
(run r33).

Power
-----

B0's workload power at tt must stay within 88 mW, the 5.7 mW that the power
budget adds for each macro (45.6 mW in all) included, and its clock network
within 9.0 mW. The first B0 layout drew 123.5 mW, and its macros alone drew
37.6 mW of Liberty power, because each macro port charges a fixed energy on
every clock edge whether it is selected or not (run r31).

Every SRAM clock pin therefore has a clock gate of its own inside its wrapper,
a ``pte_clock_gate`` whose enable is the port's select. A port is clocked only
in the cycles that select it, so it still sees both edges of such a cycle, and
the read data that the macro drives after the falling edge is captured at the
next rising edge as before. In shift the gates' test input passes the clock,
and ``scan_en`` forces every ``csb`` high.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Clocked in ``func`` and ``capture``
     - Selected
     - Clocked in ``shift``
   * - sample RAM port 0 (write)
     - cycles with ``ram_write_enable`` of that RAM
     - in those cycles only, write only
     - every cycle, never selected
   * - sample RAM port 1 (read)
     - cycles with ``ram_read_enable`` of its pair
     - in those cycles only
     - every cycle, never selected
   * - energy bank port 0
     - cycles whose registered chip select is low
     - in those cycles only, read or write by the registered write enable
     - every cycle, never selected
   * - energy bank port 1
     - never: ``clk1`` is tied low and ``csb1`` high
     - never
     - never

While scan data shifts through the macros' pin registers (the writer's RAM
registers and the banks' chip select, write enable, address and data
registers), every macro is clocked but none is selected, so none is read or
written. The macros keep their clock in shift so that every path at their pins
stays timed in every mode. In capture the macros are clocked as in ``func``, by
the selects that the scan load left in those registers. The macros are not on
the scan chains.

Registers that load only in some cycles and ran on the free clock are gated
too, each group by a ``pte_clock_gate`` on its load condition: the banks'
address and data pin registers (a request) and read registers (the cycle
after a read), the writer's RAM pin registers (a write to that RAM), the
scrambler's collected and current values, and the correction port's data
stages. The writer's port registers stay on the free clock, because the
write valid comes from the sample port too late for a gate's enable. The
frame records keep their enable on the free clock, since they are few.

The tree builder aims at 0.20 ns of clock slew at ss in B0, against 0.15 ns in
A0, which lets it use fewer and smaller leaf buffers. B0's tree takes
``clkbuf_1`` to ``clkbuf_8`` below its root, and ``clkbuf_16`` only at the
root, since a ``clkbuf_16`` leaf draws about 2.5 times the internal power of a
``clkbuf_8`` leaf. Its aim is not the slew
at the register pins, which sign-off bounds at 0.15 ns at tt, so each layout's
clock-pin slew is read from sign-off (finding B0-10). Each SRAM clock gate
stands beside its macro's pin and hangs on the nearest leaf of the free tree
that drives registers only, so the macro is clocked a gate's delay after the
registers beside it. The clock report fails when an SRAM clock pin arrives more
than 0.3 ns before the registers' mean, because the SRAM views do not time how
long the read data holds after the next rising edge (finding B0-9).
