=============
Design review
=============

The plan of record was reviewed before design work began, against the
requirements only. Each finding below is a case that the plan failed, worked
through step by step. The plan and the specification carry the fixes. The last
column names what covers each case. Results are kept in the README and in
``runs/``, not here.

The bench runs are named by their ``test`` argument. The bank port-0 assertion
sits in the energy unit's RTL and is checked in every bench run.

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The symbol moves east one lane per cycle. A sum chain that also moved
       one stage per cycle delivered all lane sums to the energy unit in the
       same cycle, so eight read-add-writes met on four single-port banks.
     - serious
     - Each lane parks its sums in its own chain stage. The chain drains east
       one sum per cycle once the last lane has loaded, highest bin first.
     - test=workload; bank port-0 assertion
   * - DR-2
     - A pass spans 74 samples, 37 pairs, and each pass restarted from an
       empty tap window. A block took 64 x 37 = 2,368 cycles against 2,304.
     - serious
     - The interpolator holds the window's first four pairs, so a pass reads
       at most 35 new pairs and passes run back to back.
     - test=workload (block-cycle figure, limit 2,304)
   * - DR-3
     - With a separate pin register after the adder, the energy write was
       sampled at R+4, the same edge as the bank's next read.
     - serious
     - Capture at R+1, the adder loads the bank's write register at R+2 and
       the write is sampled at R+3. The write latency is never a multiple of
       four.
     - bank port-0 assertion; test=workload
   * - DR-4
     - At 6 lanes, bin 32 mapped to bank 0 word bin/4 = 8, which a 3-bit
       field truncated onto bin 0. Bin +16's energy was added to bin -16 in
       every block.
     - serious
     - Bins of 32 and up are masked from the write enables and the running
       maximum. Block lengths at 6 and 7 lanes are stated.
     - test=workload with LANES set to 6 and to 7 (``make check-lanes``), and its failing case with the mask removed (``make check-lanes-case``)
   * - DR-5
     - A single toggle across the crossing shows no edge when it sits at 0.
       After a core reset alone the core ran on defaults while the ring read
       enabled. After a ring reset alone the core kept its old values and went
       on sending words.
     - serious
     - The ring side resends the full set after a commit, after its own reset
       and while the core asks for one. The ring reset reaches the core as a
       level that holds it disabled. Values apply at a frame start.
     - test=core_reset; test=ring_reset; test=registers
   * - DR-6
     - Sets were cleared only after a peak search. A ring reset in mid-frame,
       a frame start after ten windows, or a thirteenth window (words 480 to
       519, wrapping onto window 0) left energy that the next frame in that
       set accumulated onto.
     - serious
     - A set is cleared whenever its frame ends for any reason, windows after
       the twelfth are dropped, and every unexpected mark has a stated
       outcome.
     - test=ring_reset; test=marks
   * - DR-7
     - An all-zero frame gave a zero denominator, which a restoring divider
       turns into full scale. A peak at d = +7 took its neighbour from
       d = -8. A wrapping add broke the premise that energies only grow. An
       all-erased frame under change A left the maximum unloaded.
     - serious
     - Neighbours outside the delay and bin ranges are not used. No write, a
       zero maximum or a zero denominator gives a word with no estimate. The
       add saturates.
     - test=edges
   * - DR-8
     - Change B had no tap point. The energy add's carry out was spread over
       registers a cycle apart and over nets that synthesis may remove.
     - serious
     - The carry out is one named net, ``sat_select``, in the energy unit.
       Synthesis keeps the name, but layout repair replaced its inverter by
       a copy, so the routed net has a generated name. The ECO script
       reaches it from ``u_energy.energy_value[31]`` through bit 31's
       generate and checks each cell on the way before it taps it.
     - A1 equivalence (sign-off and ``make a1-equivalence``), run r18
   * - DR-9
     - Sign-off's utilisation figure counts the macros. The planned layout
       reads (0.43 + 1.90) / 2.83 = 82% there, and 46% on that figure would
       need a 5.07 mm2 core.
     - serious
     - Utilization is defined on standard cells over the core less the
       macros and measured by the project's own script.
     - floorplan check (``runs/``); each routed run's figure once routing
       exists
   * - DR-10
     - Seven of the nine port 1 address pins of the 512 x 32 macro face away
       from the channel, and port 0 faces the margin, which has no rows. No
       met4 strap can cross a macro, since the macros obstruct met1 to met4.
     - serious
     - Those registers sit in the 60 um gaps, far pins are listed as macro
       pins with the maximum transition, and only met5 crosses the macros.
     - placed-timing run; floorplan check; the grid and drop checks once
       routing exists
   * - DR-11
     - A full-adder carry takes 0.37 to 0.88 ns at ss, so ripple adders miss
       the 11.02 ns cycle in the accumulate loop and the energy add.
     - serious
     - Log-depth adders are the baseline. Carry-free signed-digit addition is
       the fallback for the lane accumulate.
     - placed-timing run (slow corner)
   * - DR-12
     - The window mark's position against the pilots was not defined, and 80
       samples cover every delay and tap only for an offset of 3 to 6.
     - minor
     - The first pilot's on-time sample is sample 4 of the window, which
       defines delay 0. The taps use samples 1 to 77.
     - test=workload; test=marks
   * - DR-13
     - The channel widths were miscomputed.
     - minor
     - At a 0.97 mm core height the channels are 137 um and 175 um wide.
     - floorplan check
   * - DR-14
     - Both macro heights cannot sit flush with the south rows and on the
       6.9 um grid, since they differ by 19.04 um.
     - minor
     - Positions follow the grid, and slivers under 14 um are blocked.
     - floorplan check
   * - DR-15
     - The correction word's stage count contradicted itself (one register
       per 400 um against three in the latency).
     - minor
     - Three stages, since buffered wire costs about 1.2 ns/mm at ss.
     - placed-timing run; test=workload (latency figure, limit 2,600)
   * - DR-16
     - The spare mix had no antenna diodes, and a metal-only change that adds
       long wires may need one.
     - minor
     - Diodes join the spare mix, and ECO edits are made at registers rather
       than at macro pins.
     - floorplan check; A1 equivalence run (not yet built)

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After a new Gold code index or an early frame start, the scrambler
       could not have the first block's values ready, because the x register
       had to be stepped n + 1,440 times for Gold code index n, which is over
       200,000 steps for much of the index range.
     - serious
     - A seed register holds the x state at the first pilot symbol, and the y
       state there is a constant. Both are reloaded for every frame, and a
       block waits until its 36 values are held.
     - test=registers; test=marks
   * - SR-2
     - Clearing an abandoned frame's set raced with read-add-writes still in
       flight.
     - serious
     - The block in progress runs to its end, and every read-add-write lands
       before the clear. The running maximum restarts only at the next
       frame's first block.
     - test=marks; test=ring_reset
   * - SR-3
     - A core reset shorter than a ring clock period was missed by the ring
       side, which left the estimator disabled.
     - serious
     - The core holds ``cfg_needed`` from its reset until it has a full set,
       and the ring side resends while it is high.
     - test=core_reset
   * - SR-4
     - A frame could start with a multi-byte seed half written.
     - serious
     - Register writes reach the core only through ``COMMIT`` and the held
       set.
     - test=registers
   * - SR-5
     - The outcome was not defined when a correction word waited at the port
       while later frames finished.
     - serious
     - The word at the port holds, one newer word may wait and is replaced
       by any newer one, and the peak search never waits.
     - test=output
   * - SR-6
     - After a ring reset the core could start a frame with the old
       configuration in the few cycles before the defaults arrived.
     - serious
     - While the synchronized ring-reset level is high, the enable is forced
       off in the waiting set and in both frame records.
     - test=ring_reset

Respin plan
===========

The gate-level plan of revision A1 (the respin notes) was reviewed against the
requirements and that plan only, on the A1 layout of the first clean ECO run,
by a reviewer with no part in it. The function of both changes, the metal-only
rule, scan and the equivalence with the patched RTL held in every case worked
through. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Nets that the ECO loads came close to the 0.5 ns slew limit on the
       flow's extraction: ``u_interp.read_held_index[1]`` rose from 0.131 to
       0.489 ns, ``eco_a3`` read 0.486 ns. The project keeps 20% of each limit
       in hand at repair, and sign-off's extraction has read long nets up to
       13% slower.
     - serious
     - None. Sign-off's electrical check passes on the A1 layout with its
       own extraction. Moving the held marks' gates to relieve these nets
       broke the limit on other nets, where spares are scarce (run r18), so
       the ECO keeps no 20% margin of its own.
     - sign-off electrical, ``pte_a1``
   * - ECO-2
     - The mark from ``dout1[26]`` of the e0 RAM became the worst SRAM path:
       +0.336 ns at ss with the 10% derate of the typical view, against
       +0.725 ns for A0's worst. It fails if the read arc at ss exceeds 1.78
       times its typical value.
     - serious
     - None. Held-mark flops midway between the two RAM pins shortened the
       path but put the early controls over the slew limit (run r18). A
       capture flop beside each pin, which the review proposed, would change
       the RTL patch and is not done. The path passes sign-off, and like
       every SRAM path of A0 its slack is an estimate.
     - ``make sram-paths`` on A1; sign-off slack, ``pte_a1``
   * - ECO-3
     - The notes counted 17 logic gates for change A where the table holds
       18, and left out the 22 inverters of the long wires (change B: 9 gates
       and 11 inverters), against about 12 and under 10 in the requirements.
     - minor
     - Counts corrected in the notes, with repeaters given apart. The
       overrun comes from the inverter chains and the NAND selection that
       the SRAM's half-cycle timing needs.
     - ``eco.rpt`` of the ECO run against the notes
   * - ECO-4
     - The specification said that spare antenna diodes cover long new
       wires, but no diode was needed. The notes cited a run record that did
       not exist, and an equivalence proof of the hand-made first form.
     - minor
     - The specification now says that diodes are taken only where the
       antenna check asks. Run record r18 written, and the notes cite the
       proof of the scripted netlist.
     - run r18

Revision B0
===========

B0's RTL patches (``b0/05_writer.patch`` to ``b0/30_control.patch``) and the clock tree of a layout
built from them were reviewed at commit 2449cc4 against the interface and the specification, with A1's
RTL as the reference, by a reviewer with no part in either. Probe simulations compared each changed
datapath with its A1 form and found no difference: the lane's Booth rows at every cosine with
extreme samples and at two million random operands, the bin step at every offset and step, the interpolator's rows at full-scale
taps, the energy squares at every value of one sum (-131,072 included) and the peak search on 20,000
searches, among them a numerator equal to the denominator and a denominator of 2^33 - 2. The read
schedule and addresses, the writer's delayed record, the correction port and the erased mark one stage
later keep A1's behaviour. A committed set never reaches a live record, so the frame step and shift
taken from it every cycle hold, and eight more random runs with a new set per frame pass. The bench
passes unchanged (16 of 16 runs, latency 2,376 cycles) and every flop of the routed netlist is a scan
flop. The timing figures are at ss on the flow's extraction of ``make b0-final THREADS=4`` at that
commit, where the erased mark's read path of ECO-2 keeps +1.73 ns and the half-cycle sample reads
+0.60 ns.

A second reading at commit 630e3e7 covered the four changes made since then, and the writer's RAM
writes taken beside the port, the peak search's result registers on the free clock, the drained term
on block control's own copies of the slot and held-pair valids and the scan loops held in every case
worked through, while the routed ECO stage gave findings B0-5 and B0-6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-1
     - After routing, the interpolator's new stages hold the block's worst paths:
       ``window_fraction[1]`` to ``tree_words[90]`` at +0.010 ns and ``reduce_carry[4]`` to
       ``sum_q[12]`` at +0.067 ns. Each fraction flop selects up to 123 row gates through 23 buffers,
       and synthesis built the sum stage's carry add from full adders in a chain. The peak search's
       term stage (``centre_energy`` to ``term_minus_rise``, +0.116 ns) and ``corr_ready`` to
       ``corr_data`` (+0.058 ns) follow. The layout met only in the last repair round (-0.664 ns as
       routed), while run r23 without the lane, interpolator and control patches signed off at
       +0.148 ns.
     - serious
     - The routed repairs now keep 0.1 ns in hand and a last stage resizes drivers near the
       slew limit (run r24). On the final layout the block's worst paths at sign-off are port
       paths (``s_axis_tuser[0]`` to ``record_load``, +0.168 ns), and on the layout of run f11 the
       interpolator's worst was +0.428 ns. The fraction flops were not copied.
     - routed timing of ``make b0-final``; sign-off slack
   * - B0-2
     - The interpolator's clock gate is clocked at 2.39 to 2.64 ns and its 916 registers at 4.43 to
       4.97 ns, so its enable loses about 2 ns of the cycle. The enable is an OR of nine stage
       valids, one more than in A1, and the slot and held requests. It keeps +0.691 ns routed,
       2.3 ns less than any other gate, and every register added behind the gate lifts it further up
       the tree.
     - minor
     - Open. Drive the gate from a flop beside it that is loaded a cycle ahead from the stage valids,
       with only the slot and held requests ORed in after it.
     - clock gating check of routed timing
   * - B0-3
     - The release that B0's drained term allows while a held read is in flight is never run. A
       monitor on the twelve bench runs saw 89 releases, none with the interpolator busy. A probe
       that ends a five-window frame with a frame start on the next sample, the blocks idle,
       releases the abandoned frame with its first held read in flight, three cycles before A1.
       The four frames that follow give the right words, because their held loads overwrite the
       stray pair and its mark, but no bench run would show it if they did not.
     - minor
     - Block control keeps its own copies of the slot and held-pair valids of the previous cycle
       and reads them in ``drained`` in place of the live ``interp_busy``. The interpolator turns
       busy only in the cycle after one of them, so the term equals A1's, without the path across
       the block. Counted from the window count, B0 then releases abandoned frames at A1's times,
       none with the interpolator busy. Counted from the sample stream B0 is one cycle later,
       because its writer counts a window a cycle later, so with a frame start two cycles after
       the last sample B0 has no held read in flight, and the single held read of the finding
       needs three. The interface now states the release cycle that the sample stream shows.
     - the bench run ``test=abandon``, which fails on the earlier term
       (``tests/cases/abandon_b0_drained.sed``)
   * - B0-4
     - Three changes pass all twelve bench runs: a sample read also at symbol 35, a read also at
       symbol 0 of delay indices 0 to 7, and ``window_fraction`` reset to 0 with the erased mark
       captured on held reads only. The extra reads fetch pairs that the tap window takes from the
       held registers, and they only cost a read and a free slot for held loads.
     - minor
     - An assertion in block control, beside the read enables that the interpolator does not see,
       that every sample read feeds the tap window or a held pair: a read issued with a slot
       request at a symbol whose window takes the captured pair, or with a held request, on the
       buffer that the capture stage selects. The first two changes fail it in all twelve runs.
       The third is equivalent. ``window_fraction`` loads on every gated edge together with
       ``window_valid``, and its value reaches the sums only behind ``reduce_valid``, two edges
       after a valid window, so its reset value is never read. The erased mark is read only through
       ``held_erased`` on the edge after a held read, where both versions load the same value. The
       equivalence checker proved the erased half on the interpolator alone and gave no answer on
       the reset half within 900 s.
     - the read assertion in every bench run (``tests/cases/reads_b0_symbol35.sed``,
       ``reads_b0_symbol0.sed``); ``reads_b0_fraction.sed`` holds the equivalent change
   * - B0-5
     - In round 1 of ``flow/eco_routed.tcl`` the drivers over the target slew are listed before
       ``mend_ties`` takes the repair buffers off the tie nets, so a buffer that is taken off stays in
       the list when its own output net was within 20% of the limit. A probe of that round on a small
       block, with a spare tie 830 um from its gates and one buffer on the constant, stops the
       router's run with an error on the destroyed instance, which ends the stage on just the case it
       was written for. OpenROAD, whose commands the flow keeps to, reads the freed instance without
       an error and resizes a cell with a garbled name.
     - minor
     - The rounds keep the drivers by name and look each one up again after the ties are mended,
       skipping a cell that is gone. On the final layout no listed driver was taken off, so the
       layout is unchanged.
     - the probe (not in the flow)
   * - B0-6
     - In run f16 the last step of the routed ECO stage routed one net again on met3 and met4, by run
       r24's account ``din0[22]`` of RAM e0, which f14 had found over the limit. That net goes into an
       SRAM input, and ``flow/route_global.tcl`` keeps such nets to met1 to met3 because all the met4 of
       a net into an SRAM pin counts against that pin's small gate area. No antenna check or hold
       repair follows the step, and the stage ends without an error whatever its last report shows,
       so a lifted net that breaks the antenna rule or hold is first seen by finish's antenna count or
       by sign-off. The antenna rounds would then pull it back under met3 and over the slew limit
       again. On f16 the net passed both. The stage's header also says that it only resizes, but every
       round calls the setup and hold repair, which may add buffers, the form that run r24 found to
       make slew worse.
     - minor
     - The stage now runs the antenna check after the step and stops when a net breaks a rule, and
       stops when a pin is still over the slew limit at its end. Slack stays with finish's report
       and sign-off. The header now says that setup and hold repair may buffer and slew repair only
       resizes.
     - the stage's own stops; finish's antenna count; sign-off antenna, slack and electrical

A third reading covered B0's power recovery before its first layout: the clock gates on the SRAM
ports, the registers moved behind gates, the clock tree script's handling of the SRAM gates and the
wider slew target of the tree. It ran the old and new units side by side in simulation with the kit's
SRAM models, 200,000 cycles of random traffic without a difference, and read the clock tree database
of a trial layout. Findings B0-7 to B0-13 came from it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-7
     - The energy banks' unused port 1 has its clock tied low. The clock report demands an arrival
       at every SRAM clock pin and stops with "no arrival at u_energy_ram_0.u_sram/clk1", and the
       timer lists the four pins as unclocked in ``func`` and ``capture``.
     - serious
     - The port stays unclocked, as the power goal asks. The clock report leaves out a macro clock
       pin that a tie cell drives. Sign-off's ``constrained`` check judges the timer's list.
     - ``make b0-check-clocks-routed``; sign-off ``constrained``
   * - B0-8
     - The first SRAM gate took ``enable && !scan_en`` as its enable. With ``scan_en`` held at 1 in
       ``shift`` no macro clock pin had a clock, so the SRAM path report found no path in that mode
       and the timer listed 16 unclocked macro pins and 517 unconstrained endpoints.
     - serious
     - The SRAM ports use ``pte_clock_gate``, whose test input passes the clock in shift, and each
       port's ``csb`` is forced high while ``scan_en`` is 1. The macros keep their clock and timing
       in every mode and are never selected while scan data shifts.
     - ``make b0-sram-paths`` in ``shift``; sign-off ``constrained``
   * - B0-9
     - The tree script joined each SRAM gate to the net one level above the nearest leaf of the
       free tree, and three of those leaves fed only clock gates, which the builder clocks early.
       The read ports of e0 and o0 were clocked 1.46 ns (ss) before the registers that capture
       their data, which the SRAM views do not time: the data may change after the next read's
       rising edge.
     - serious
     - A gate now joins the nearest leaf that drives registers only, at the leaf itself. The clock
       report fails when an SRAM clock pin arrives more than 0.3 ns before the registers' mean.
     - the clock report and its failing case (``tests/cases/clock_early_sram.tcl``, ``make
       check-clocks-case``)
   * - B0-10
     - The tree builder's slew target is not the register-pin slew: at 0.15 ns it already gave
       0.20 ns at ss and 0.13 ns at tt on a register pin. Targets of 0.20 to 0.25 ns could break
       sign-off's 150 ps at tt.
     - serious
     - The target is 0.20 ns. Its routed clock-pin slew at tt is judged by sign-off's ``clocks``
       check on every layout (run r31).
     - sign-off ``clocks`` (``clock_slew_ps``)
   * - B0-11
     - The distance rule of 40 um measured to the leaf buffer while the gate joined that buffer's
       input net, and the gates of e0's and o0's write ports stand about 386 um from their pins,
       which face the die edge with no rows beside them.
     - minor
     - The gate now joins the leaf net, so the distance is to its driver. A gate far from its pin
       gets a buffer on its output, as the macro pin had before.
     - the tree stage's log; ``make b0-sram-paths``
   * - B0-12
     - A gate that drives two macro pins stopped the tree script with an unreadable error, and a
       buffer between a gate and its pin would have bypassed the gate without a word.
     - minor
     - The script stops with a message when a macro clock pin is driven by anything but a tie cell
       or a clock gate of that pin alone.
     - the tree stage's own stop
   * - B0-13
     - The new gates are clocked ahead of their registers, so their enables lose that time: the
       scrambler's take gate and the correction port's waiting gate kept +1.2 ns at the tree stage.
       A gate on the sample writer's port registers, whose enable comes from the sample port,
       missed by 0.59 ns in a trial and was taken out.
     - minor
     - Watched in the routed timing. The port registers stay on the free clock.
     - routed timing; sign-off ``slack``
