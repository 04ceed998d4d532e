Tangiero-FA specification
=========================

Tangiero-FA is the receive frame aligner of a 400G coherent DSP. It takes 64 dual-polarization 16QAM symbols per core cycle from carrier recovery, finds the sub-frame alignment word in a stream whose lane rotation, polarization swap and per-polarization quadrant are unknown, confirms it over the next two sub-frames, and hands the stream to the FEC decoder aligned to the sub-frame and with every symbol remapped. It reports the hypothesis that it found to carrier recovery on a sideband.

The block is one flat ASAP7 macro with sixteen 128x64 SRAMs, clocked at 1.125 GHz, or at 1.4 GHz in its speed grade. Ports and registers are described in the interface guide. This document fixes the behaviour, the numbers that verification uses, and the floorplan and clocking.

Data format
-----------

A word is 512 bits in 16 lanes of 32 bits and holds 64 symbols. Symbol n (n = 4l + s, lane l, slot s) is ``rx_data[32l + 8s +: 8]``, and symbol 0 is the earliest. In a symbol, bits 7:6 are X-polarization I, 5:4 X Q, 3:2 Y I and 1:0 Y Q. Each dimension is {sign, magnitude} with level (1 - 2 sign)(1 + 2 magnitude), so negation flips the sign bit only.

Three impairments are unknown at the input:

- Lane rotation. The sub-frame can start at any lane position k (0 to 15) of a word.
- Polarization swap. The X and Y nibbles of every symbol may be exchanged.
- Quadrant. Each polarization may be rotated by q quarter turns, where one turn maps (I, Q) to (-Q, I). On the sign bits (sI, sQ) the four rotations give (sI, sQ), (not sQ, sI), (not sI, not sQ) and (sQ, not sI).

Only valid words count. ``rx_valid`` has no backpressure, and idle cycles may fall anywhere.

Sub-frame and alignment word
----------------------------

A sub-frame is 58 valid words (3712 symbols). It begins with the alignment word, 32 consecutive symbols (8 lanes) whose X sign bits carry the sequence AX and whose Y sign bits carry AY. The magnitude bits of those symbols are free. The alignment word starts on a lane boundary at lane position k of word a. For k of 8 or less it lies within word a, and for k of 9 or more it ends in word a + 1. The next alignment word starts 58 valid words later at the same lane position.

Bit 2i + 1 of a sequence is the I sign of alignment symbol i and bit 2i its Q sign, with symbol 0 the earliest.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Value
   * - AX
     - ``64'h75c884d786ffc468``
   * - AY
     - ``64'h69d529b94a466e1e``

The pair was chosen by ``scripts/alignment_sequences.py`` (seed 2026, 4000 random pairs), which also prints the distances below and fails when a pair misses them. A distance is the number of the 64 sign bits of one polarization that differ from the reference.

.. list-table:: Distances of the true alignment word under a wrong hypothesis
   :header-rows: 1

   * - Case
     - Least distance
   * - Right position, wrong quadrant (one quarter turn)
     - 32
   * - Right position, wrong quadrant (half turn)
     - 64
   * - Right position, wrong swap (AX tested against AY, any quadrant)
     - 29
   * - Position off by 1 lane, overlapped 56 bits only
     - 24
   * - Position off by 4 lanes, overlapped 32 bits only
     - 12
   * - Position off by 7 lanes, overlapped 8 bits only
     - 1

At a partial overlap the bits outside the overlap are payload, which adds half of them on average. The least expected distance over all overlaps is then 28. Every exact-position case is at least 29, and the largest threshold that can be programmed is 15.

Threshold range and false detection
-----------------------------------

Each sequence has its own mismatch threshold (``THRESHOLD.ax`` and ``THRESHOLD.ay``), from 0 to 15, and both reset to 6. A polarization passes when its best quadrant has at most that many mismatches. With random payload one polarization passes at the largest threshold with probability 4.9e-5, and a word produces a false candidate with probability 7.6e-8 (32 candidates, both polarizations). At the reset value the figure is 1e-20. A false candidate must then recur at the same position, swap and quadrants in the next two sub-frames before the block locks. Sign-bit errors below the threshold are tolerated: at the reset value a polarization may carry 6 wrong sign bits in its 64.

Search
------

For every valid word, the search array tests the window at each of the 16 lane positions. For k of 8 or less the window is lanes k to k + 7 of the current word. For k of 9 or more it is lanes k to 15 of the previous valid word followed by lanes 0 to k - 9 of the current word. After a core reset the previous word reads as zero until the first valid word has entered, and the result of that first valid word is not taken when its winner lies at k of 9 or more.

For each position, physical polarization c (X or Y), sequence S (AX or AY) and quadrant q, the score m(c, S, q) is the distance between the window's sign bits of c and S rotated by q. The best quadrant is the one with the least score, the lowest q on a tie. Two candidates are formed at each position:

- swap 0: X carries AX and Y carries AY.
- swap 1: Y carries AX and X carries AY.

A candidate is valid when both of its polarizations pass. Its score is the sum of their best scores, and its quadrants ``quad_x`` and ``quad_y`` are the best quadrants of the polarization that carries AX and of the one that carries AY. Quadrants are named by sequence, not by physical channel.

The search picks one winner per word: the valid candidate with the lowest score, then the lowest position, then swap 0. A word with two valid candidates (two hits in one word) yields only the winner. The result names word a, which is the current word for k of 8 or less and the previous valid word for k of 9 or more.

Lock unit
---------

The lock unit follows the winners through four states.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Leaves on
   * - Hunt
     - 0
     - A winner in any word: the hypothesis (k, swap, quad_x, quad_y) and word a are recorded, a report is sent, and the unit moves to confirm 1.
   * - Confirm 1
     - 1
     - The result that names word a + 58 (it is the result of word a + 59 for k of 9 or more): a winner with the same k, swap and quadrants sends a report and moves to confirm 2. Anything else returns to hunt.
   * - Confirm 2
     - 2
     - The result for word a + 116: the same test. A match sends a report, raises ``sb_locked`` with it and moves to locked.
   * - Locked
     - 3
     - Checks the word at a + 58n for every later sub-frame n.

Results of other words are ignored in the confirm and locked states. A failed confirmation returns to hunt, and the word that failed it is not taken as a new first detection. The same holds for the word whose miss ends lock. The words are counted in valid words, so idle cycles do not disturb the count.

While locked, the alignment word of a sub-frame is found when the winner for that word has the expected position and swap, whatever its quadrants. A found word sends a report with the quadrants that were seen, and the run of missed sub-frames returns to zero. A quadrant change seen in this way is reported to carrier recovery but does not change the remap, which keeps the quadrants from the lock. Carrier recovery alone corrects a later quadrant slip, so exactly one side acts on it.

A missed sub-frame (no winner, or a winner at another position or swap) adds one to the run of misses. Lock is lost when the run reaches ``MISS_LIMIT`` (1 to 15, reset value 4, and 0 acts as 1). A limit that is lowered below the running count therefore ends lock at the next miss. Lock is also lost when ``CONTROL.enable`` is cleared and when an input gap longer than G cycles is seen while locked. Loss of lock lowers ``sb_locked`` and returns to hunt, where the next winner is taken afresh. On a loss through misses, ``sb_locked`` is sampled low from T_e + 9, the edge at which a report of that word would have been sampled. A cycle slip moves the alignment word away from its expected place, so it is handled as missed sub-frames, loss of lock and a new hunt.

Each report is a one-cycle ``sb_valid`` with ``sb_lane``, ``sb_swap``, ``sb_quad_x`` and ``sb_quad_y``. The fields hold their values between reports. The lock unit stays in hunt and sends nothing after a core reset until the first configuration image has arrived from the fabric domain, and while ``CONTROL.enable`` is 0.

Forced mapping
--------------

With ``FORCE.enable`` set, the data path uses the programmed lane, swap and quadrants in place of the ones that were found. Search, lock and reports work as before, and delivery still needs lock, because only the lock gives the sub-frame timing. Output word j then holds lanes k_f to 15 of word a + j and lanes 0 to k_f - 1 of word a + j + 1, with k_f the forced lane.

Any change of the mapping that the data path applies (forced mapping switched on or off, even with the values already applied, or a forced field changed while it is on) ends delivery. With the new image taking effect in the core at edge L, every word that leaves by edge L + 10 is delivered and none after it. Delivery restarts with the new mapping at the first sub-frame start that can still be read, by the start rule of the next section. No output word mixes two mappings, and a change never makes the buffers serve two reads in one read slot.

Buffer and delivery
-------------------

Every valid word is written to the lane buffers from the end of the core reset on, locked or not, because the sub-frame that is delivered first was written long before it was confirmed. The packed write index of a word is the number of valid words that entered before it since the core reset ended, modulo 256. Each lane has one single-port 128x64 SRAM, and SRAM word p of a lane holds that lane of the words with index 2p and 2p + 1. Writes take even core cycles and reads odd ones, counted from the end of the core reset, so a memory is never read and written in one cycle. A pair is written once both of its words have entered.

Output timing counts rising edges of ``clk``. A word enters at the edge T_w at which ``rx_valid`` is sampled high. An output word leaves at the edge at which the decoder samples ``dec_valid`` high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Output latency D (``OUTPUT_LATENCY``)
     - 180 cycles
   * - Sideband latency
     - 9 cycles
   * - Start lead
     - 16 cycles
   * - Gap limit G
     - 64 cycles

Once locked at word a with lane position k, output word j holds lanes k to 15 of input word a + j followed by lanes 0 to k - 1 of input word a + j + 1, and it leaves at T_{a+j} + D. Output valid is input valid delayed by exactly D. Symbols in lanes k to 15 therefore take exactly D cycles at every k and valid pattern, and those from word a + j + 1 take less. ``dec_sof`` is high with the first word of every sub-frame (j = 0, 58, 116 and so on). While ``dec_valid`` is low, ``dec_sof`` is low and ``dec_data`` holds the last delivered word.

The report of an alignment word is sampled by carrier recovery at T_e + 9, where e is the word that holds the alignment word's last symbol (word a for k of 8 or less, a + 1 otherwise).

Delivery starts with the first sub-frame start s (s = a + 58n, n = 0, 1, 2 and so on) for which ``sb_locked`` is sampled high no later than edge T_s + 164 (D less the start lead). Lock is declared by the report of word e2 = a + 116 (a + 117 for k of 9 or more), sampled at T_e2 + 9, so delivery starts with sub-frame a when T_e2 - T_a is at most 155 cycles. That holds while the 117 valid words after word a arrive within 155 cycles, which is 75.5% valid cycles. The line rate gives 83%. Below that bound the first delivered sub-frame is a + 58. After a mapping change, delivery restarts with the first sub-frame start s for which the new image took effect in the core no later than edge T_s + 161.

A new delivery at a higher lane position than the one before it must not begin less than three valid words after the last delivered word, because the lanes between the two positions would need two pairs in one read slot. Such a delivery begins at the next sub-frame instead. This arises after a slip from k of 8 or less to k of 9 or more, where the new word a is the missed word that ended lock. The rule does not hold back a restart after a mapping change, which can begin one valid word after the last delivered word. The halt and the new start leave at least nine cycles between the two words, so their reads never share a slot.

The start lead covers the read pipeline. A lane reads on odd cycles only, while lanes at or above k read word a + j and lanes below k read word a + j + 1, so the two groups need new words on either parity. Each lane therefore keeps three words (the pair last read and the upper word of the pair before it), and its read address comes from a tap of the valid delay line ahead of first use.

Gap limit
---------

Output word j reads word a + j + 1, which may enter long after word a + j. The pair that holds it is written only when its second word has entered, so in the worst case two gaps delay the write: a gap g1 after word a + j, then word a + j + 1 as the first word of a pair, then a gap g2 before its partner. The pair is written at most W = 4 cycles after its second word enters (3 in the RTL). The data that a lane delivers was read from the SRAM at most R = 16 cycles before its output word leaves (the start lead), because a lane reads its current pair again at every read slot until it moves on to the next pair (7 in the RTL, for the upper word of the previous pair). Every word that an output word needs is therefore written in time when

  g1 + g2 + 2 + W + R <= D, so g1 + g2 <= 158.

With both gaps at most G, this holds for G up to 79. G is set to 64, which leaves 30 cycles of margin. While locked, a gap of G idle edges or fewer changes nothing. When the input has been idle for G + 1 consecutive edges, lock is lost, ``sb_locked`` falls within 12 cycles, and the output words of the last two valid words before the gap are not delivered, because their data may not be in the SRAM. Every earlier output word is delivered. Gaps are counted from the last valid word in every state and judged only while locked.

When lock is lost through missed sub-frames, delivery ends before the word whose miss ended lock. A next lock whose sub-frame a begins on that word, as it can after a slip from k of 8 or less to k of 9 or more, is delivered from a + 58. Without a forced mapping the rule of three valid words holds back sub-frame a as well, so the case shows only when the lane position is forced. A next lock whose sub-frame a begins on a later word is delivered from a, by the start rule and the rule of three valid words. When lock is lost through ``CONTROL.enable``, with the new image taking effect in the core at edge L, every word that leaves by edge L + 10 is delivered and none after it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
   * - ``core_clk``
     - ``clk``
     - 0.8889 ns (1.125 GHz), 0.7143 ns (1.4 GHz) in the speed grade
     - 10 ns
   * - ``fabric_clk``
     - ``hclk``
     - 2.0 ns, asynchronous to ``core_clk``
     - 10 ns

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1).

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous. It enters a two-flop reset synchronizer with asynchronous assertion, followed by two plain flops, whose output is the synchronous reset of the core domain. The plain flops keep a raw asynchronous edge off the data inputs of the rest of the core. Counting from an ``rst_n`` edge that falls between two rising edges of ``clk``:

- Assertion: the core is reset at the third rising edge after ``rst_n`` falls. From that edge ``dec_valid``, ``dec_sof``, ``sb_valid`` and ``sb_locked`` are low. Words sampled at the first two edges are lost with the reset.
- Release: the first word accepted is one sampled at the fifth rising edge after ``rst_n`` rises. Its packed write index is 0.

``rst_n`` must stay low for at least four edges of ``clk``. A core reset clears the search pipeline, lock unit, buffer pointers, valid delay line and output registers except ``dec_data``, which holds its last word, and it returns the core's copy of the configuration to the reset values. The words searched before the first image lands are judged with the reset thresholds, and once the image has landed the lock unit can take their winners. The SRAM contents are not cleared. Once the core leaves reset, the fabric sends the configuration image again, and the lock unit starts hunting when it lands. A core reset alone does not disturb the fabric domain, whose registers keep their programmed values. While the core is in reset, status reads report unlocked with ``STATUS.core_in_reset`` set.

Fabric reset
~~~~~~~~~~~~

AHB-Lite releases ``hresetn`` synchronously to ``hclk``, and its assertion may be asynchronous. The fabric domain is reset while ``hresetn`` and its two-flop synchronized copy are both low. The release is therefore immediate, and the transfer whose address phase is sampled at the first ``hclk`` edge with ``hresetn`` high is taken. The assertion takes effect at the third ``hclk`` edge after ``hresetn`` falls. From then until the release, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``ahb_hrdata`` is 0 and transfers are ignored. ``hresetn`` must stay low for at least four edges of ``hclk``, because an edge that falls just before a clock edge can reach the synchronizer's output one edge late. Once released, ``hresetn`` must stay high for at least two ``hclk`` edges before it falls again, so that the synchronized copy is high when it falls.

A fabric reset returns the read-write registers to their reset values. The image is then sent again, so the core takes up the reset values too. A fabric reset alone does not reset the core, which keeps or loses lock as usual. Status snapshots keep crossing while the fabric is in reset, so ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` keep following the core, and a read in the first cycle after the release is at most 60 ns behind it. If the reset values change the applied mapping (forced mapping was on), delivery restarts as after any mapping change.

Configuration and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric domain keeps the whole configuration image (control, thresholds, miss limit and forced mapping). It is sent to the core as one snapshot over a four-phase request and acknowledge handshake:

1. When the image is dirty, request and the synchronized acknowledge are both low, and acknowledge has been low for at least three ``hclk`` edges since request last fell, the fabric loads a snapshot register from the registers and raises request.
2. The core synchronizes request in two flops and, on its rising edge, copies the snapshot and raises acknowledge. The copy takes effect in the core then.
3. The fabric lowers request when it sees acknowledge, and the core lowers acknowledge when it sees request low.

The snapshot register has no reset and changes only in step 1, so the core never copies a half-changed image. A fabric reset clears request, and the wait in step 1 lets a copy that had already started end before the snapshot changes. A write during a transfer marks the image dirty and starts another transfer afterwards. The image is also marked dirty when either domain leaves reset. AHB never waits on the core.

Status flows back in the same way. The core loads a status snapshot (state, hypothesis, run of misses and the three counters) and the fabric copies it, about once every 20 ns. A status read is at most 60 ns behind the core. A core-in-reset level is synchronized into the fabric domain with two flops. The core waits nine quiet ``clk`` edges before it loads a new status snapshot, in place of the fabric's three ``hclk`` edges.

The crossings and the path from ``rst_n`` to the reset synchronizer are bounded to 800 ps in the A and B steppings, which is within one core period at 888.9 ps. The speed grade bounds them to one period of its own clock and derives the edge counts of both handshakes again (see 1.4 GHz speed grade).

Scan
~~~~

The design has full scan with sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain and at most about 800 flops long. The flow stitches them, and ``scan_out`` is tied low in the RTL. The reset synchronizer flops are the only asynchronously reset flops. They are left out of the chains, and ``test_mode`` bypasses them so that ``rst_n`` drives the core reset directly. Likewise ``test_mode`` makes ``hresetn`` alone reset the fabric domain. With ``test_mode`` high, the core is therefore reset at the first ``clk`` edge that samples ``rst_n`` low, and the first word accepted is the one sampled at the first edge after ``rst_n`` rises. The fabric domain is reset at the first ``hclk`` edge that samples ``hresetn`` low, and its release is as in functional operation. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``fa_clock_gate`` with ``SE`` on ``scan_en``.

Clock gating
~~~~~~~~~~~~

- Write staging is gated by word arrival only, never by lock state.
- Read capture, crossbar and remap open from the lock decision at the first read of word a, and close when delivery ends.
- The register file uses plain load enables. Gating its 23 configuration flops would save about 9 uW, far below one percent of the block's clock power.
- ``dec_valid`` and ``dec_sof`` are never gated, and the search array runs whenever the core is out of reset.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``fa_input``
     - Input registers, packed write index, sign bits, lanes 9 to 15 of the previous valid word
   * - Search array
     - ``fa_search``, ``fa_search_slice``, ``fa_search_reduce``
     - One slice per lane position (``POSITIONS`` = 16), 128 counts of 64 bits, reduction to one winner
   * - Lock unit
     - ``fa_lock``
     - States, reports, sub-frame count, misses, gaps, mapping and delivery control
   * - Buffer control
     - ``fa_buffer_ctrl``
     - Valid delay line, read taps, write and read phase, per-lane read addresses
   * - Lane buffers
     - ``fa_lane_buffer`` (16)
     - Write staging of pairs, the SRAM, the three-word read capture
   * - Crossbar
     - ``fa_crossbar``
     - Output lane i takes buffered lane (i + k) mod 16, two stages
   * - Remap
     - ``fa_remap``
     - Swap, then undo each sequence's quadrant, output register
   * - Register file
     - ``fa_regs``
     - AHB-Lite slave in the fabric domain
   * - Crossings
     - ``fa_cdc``
     - Configuration and status handshakes
   * - Wrappers
     - ``fa_sram_128x64``, ``fa_clock_gate``, ``fa_sync``, ``fa_reset_sync``
     - The SRAM macro, the ICG cell, two-flop synchronizer, reset synchronizer

The search path has these registers, counted from the edge n at which the word is sampled:

.. list-table::
   :header-rows: 1

   * - Edge
     - Work before it
   * - n
     - Port to input register
   * - n + 1, n + 2
     - Mismatch counts of 64 bits, in two stages
   * - n + 3
     - Threshold compare and best quadrant per polarization and sequence
   * - n + 4
     - Pairing under each swap, first reduction (32 to 8)
   * - n + 5
     - Second reduction (8 to 1)
   * - n + 6
     - Wire stage from the search band to the lock unit
   * - n + 7
     - Lock decision
   * - n + 8
     - Sideband register at the north edge, sampled by carrier recovery at n + 9

The sideband latency of 9 cycles meets the limit of 10.

Remap
-----

Per symbol, with the applied swap and quadrants: if swap is 1, the X and Y nibbles are exchanged first. The X nibble, which then carries AX's polarization, is rotated back by ``quad_x`` quarter turns, and the Y nibble by ``quad_y``. One turn back maps (I, Q) to (Q, -I). The decoder receives the symbols as they were sent.

Sizes and margins
-----------------

The cell count, flop count and areas are measured at synthesis and recorded in the run records. The outline follows from them:

- Core area = (standard-cell area + 16 x 361.2 um2) / 0.48, as a 2:1 rectangle. At RTL freeze the synthesized standard-cell area was 7,824 um2, which gives a core of 238.14 x 119.07 um. With a margin of 2.16 um on every side, the die is 242.46 x 123.39 um (29,917 um2). This outline is fixed, and the floorplan stage only reports the utilization that a netlist gives in it.
- Each row of the SRAM band holds four facing pairs of macros. A pair is 2 x 16.72 um of macro plus a 16 um channel, so a row needs about 206 um with halos, and the floorplan script stops if the core is narrower.
- Timing budgets at SS in the A and B steppings: register to register 888.9 ps less 25 ps uncertainty and 5% derate. Inputs from ``rx_*`` have 888.9 - 355 - 25 = 509 ps, outputs to ``dec_*`` 464 ps and to ``sb_*`` 419 ps, and AHB ports 975 ps of a 2 ns cycle. The SRAM read is 218 ps clock to output at the typical view, derated by 10% because no slow view exists. About 310 ps is likely at SS, which is an estimate. The budgets of the speed grade are given under 1.4 GHz speed grade.

Floorplan
---------

The outline is 2:1. From north to south the core has three bands.

- The north band holds the input registers under their pins and the search slices in lane order, so that each slice sits over the lanes of its window. The reduction sits in the middle of the band, and the sideband output registers stand under the sideband pins.
- The SRAM band holds two rows of eight macros. All macro pins are on one vertical edge (M4), so the macros stand in facing pairs, one R0 and one MY, around a shared channel that holds both lanes' staging and capture registers. The two rows stand one halo apart, so no cell sits between them.
- The south band holds the crossbar and remap, with the output registers along the south edge in lane order.

The register file and crossings sit at the east edge beside the AHB pins. The lock unit is placed beside them, apart from its eleven sideband output registers. Most of its signals run east, 79 to and from the crossings (63 status bits, 15 configuration bits and the landed flag) and 29 to the buffer control, against 19 from the reduction and 11 to the sideband registers, so the placer keeps the unit there (centroid at x = 210 um, y = 91 um in run r13). The lock state reaches the sideband registers over about 120 um, one register stage before the pins, and in run r13 the worst ``sb_*`` output at SS (``sb_swap``) has +251.8 ps of slack.

The clock enters at the southwest corner and is carried to the middle of the core on M6 and M7, 0.16 um wide, before a balanced tree starts. The SRAM clock pins hang on the register tree, each with its own buffer, and the clock gates whose registers arrive more than 15 ps after the mean are SLVT gates of twice the drive, which keeps the insertion delay and the skew within their limits (344.3 ps and 72.2 ps at SS in run r13). Signals use M1 to M7. M8 and M9 carry the supply mesh, and the supply pins are on M9. The M1 and M2 rails join M5 straps every 5.4 um, and M7 carries signals, so the M5 straps join M8 through stacked vias. Over each SRAM, M5 straps every 2.16 um cross the macro's M4 supply pins and join M8 in the same way, so that a macro's current does not run along M6 to the channels. The stacked vias have a cut pitch of 80 nm and at most six rows, which keeps V6 spacing and the height of the M6 pads within the kit's rules. Static IR drop must stay within 3% per rail with 1.5 mW per SRAM at 1.125 GHz. The speed grade scales the SRAM power with its clock.

B stepping
----------

The B stepping carries a longer lifetime rating at a higher junction temperature. It keeps the RTL, the outline, the pins, the macros and the clock tree of the A stepping and differs only in its timing figures: hold uncertainty rises from 5 to 10 ps at SS and FF in both modes, and the maximum transition falls from 150 to 100 ps on every net, SRAM pins included. Setup stays at 25 ps of uncertainty at SS, and every other figure of the A stepping applies unchanged. The B constraints are the A constraints followed by ``eco/b_stepping.sdc``.

The B stepping is made by a timing ECO on the routed A database (``make eco``). At most 3% of the A database's instances may be added or resized, no cell may move more than 5 um, and no clock buffer may be added, although one may be resized. The ECO runs in three passes, each on the routed and extracted result of the one before:

- The slew pass upsizes the drivers of nets over the transition limit, clock gates and clock buffers included, and buffers the nets that upsizing cannot bring 5% under it.
- The hold pass repairs hold with HB delay cells to 5 ps over the uncertainty, as the A stepping's post-route repair does.
- The trim pass mends the few endpoints that the hold pass's new wires took back below 2 ps.

Each pass legalizes only its new and resized cells, with every other instance locked, and a resized cell may move at most 3 um across and 2 um up or down. It then removes the wires of the nets whose pins changed or moved and routes those nets beside the kept wires. Where the router stops on a pin without an access point (DRT-1231) on a net that the ECO did not touch, that net's wires are removed too and the route runs again in a new process. The hold and slew repairs must run in separate passes, because a net that a repair splits keeps its old parasitics until it is routed again, which hid hold misses of up to 37 ps when both were repaired at once.

The A stepping was repaired with margins between the two sets of figures, so that the ECO stays small: a hold margin of 3 ps after the clock tree and 5 ps after routing, and a transition target of 120 ps (20% under the limit). With those margins, a repair count on the A database gives 274 instances (253 added, 21 resized, 0.36%) for the B figures, none moved more than 5 um. The ECO itself changes more, because it repairs with margins after routing while the count repairs to zero margin on estimated wires.

.. list-table:: ECO result (run r17)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Instances added
     - 1,123
     - 
   * - Instances resized
     - 213, seven of them clock gates (ICGx1 to ICGx2)
     - 
   * - Share of the A database's 76,557 instances
     - 1.75%
     - 3%
   * - Largest move of an A cell
     - 3.19 um
     - 5 um
   * - Nets rerouted in the three passes
     - 1,313, 1,257 and 9
     - 
   * - Clock cells added or removed
     - 0
     - 0

Seven clock gates are upsized, because their output nets reach 126 ps at SS under the 100 ps limit and no clock buffer may be added to split them. The B ECO's sign-off configuration (``tangiero_fa_b_eco``) keeps the clock tree in its ``[frozen]`` table against the A database with those gates as its one exception, and ``make eco_check`` confirms that no cell joined or left any clock network. After the ECO the latest clock arrival at SS is 341.6 ps and the skew 67.7 ps, against 344.3 ps and 72.2 ps for the A stepping (run r17).

The B stepping's sign-off configurations (``tangiero_fa_b_eco`` for the ECO and ``tangiero_fa_b`` for the patched layout) include the locked limits file, which sets the A stepping's hold uncertainty and transition limit, and a configuration cannot set those keys again. The B figures therefore live only in ``eco/b_stepping.sdc``, which each of the B sign-off's modes reads after the A constraints, so that the command times the B stepping with them. ``make eco_check`` reads each mode's constraints back and fails if any clock has less than 10 ps of hold uncertainty or the design-wide transition limit is over 100 ps.

1.4 GHz speed grade
-------------------

The 1.4 GHz speed grade (level ``tangiero_fa_fast``) serves a DSP whose core clock runs at 1.4 GHz. It is the released RTL, unchanged, implemented again from synthesis with ``core_clk`` at 714.3 ps. It keeps the outline of the A stepping (die 242.46 x 123.39 um), its pin sides and order, the SRAM placement, the power grid and the clock entry at the southwest corner. Placement, the clock tree and routing are built again at the new period. The grade starts from the figures of the A stepping, not from those of the B stepping.

The grade differs from the A stepping in its period and in the figures that follow from it, which the table below lists. Every other limit is that of the A stepping:

- 25 ps setup and 5 ps hold uncertainty, 5% OCV and the corners SS, TT and FF,
- ``fabric_clk`` at 2 ns and a scan shift period of 10 ns,
- the port budgets in ps (``rx_*`` 355 ps, ``dec_*`` 400 ps, ``sb_*`` 445 ps, AHB 1.0 ns), and 30% of the period at ports without an interface budget,
- a maximum transition of 150 ps,
- a clock insertion delay of at most 350 ps and a skew of at most 80 ps at SS,
- SLVT cells at most 25% of all cells, and hold buffers under 10% of the cell area,
- static IR drop within 3% per rail,
- a sideband report within 10 cycles, and an output latency that is constant and at most 190 cycles.

Because the RTL is unchanged, every cycle count in this specification holds in the grade, and only its length in ns changes. Measured figures of the grade are given under Results of the grade.

Differences from the A stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - A stepping (``tangiero_fa``)
     - Speed grade (``tangiero_fa_fast``)
   * - ``core_clk`` period
     - 888.9 ps (1.125 GHz)
     - At most 714.3 ps (1.4 GHz)
   * - Bound of every ``set_max_delay`` (crossings and ``rst_n``)
     - 800 ps
     - At most 714.3 ps
   * - Period and bound in the constraints
     - The defaults of each mode
     - Taken from the level as ``CORE_PERIOD_PS`` and ``CROSSING_BOUND_PS``
   * - Throughput
     - One word a cycle
     - One word a cycle and at least 716 Gb/s
   * - SRAM power in the static IR-drop analysis
     - 1.5 mW per SRAM
     - 1.87 mW per SRAM (1.5 mW scaled with the clock)
   * - Synthesis
     - For 888.9 ps
     - Again, for 714.3 ps
   * - Outline, pins, SRAM placement, power grid and clock entry
     - Set at RTL freeze
     - Those of the A stepping
   * - Clock tree
     - Built by the flow
     - Built again by the flow, with the clock budget of the port registers
   * - Utilization at the floorplan
     - Held to 48 +- 0.5%
     - Reported, not held
   * - Output latency D of 180 cycles
     - 160.0 ns
     - 128.6 ns
   * - Sideband latency of 9 cycles
     - 8.0 ns
     - 6.4 ns
   * - Gap limit G of 64 cycles
     - 56.9 ns
     - 45.7 ns
   * - Shortest core reset (six edges of ``clk``)
     - 5.33 ns
     - 4.29 ns

The derivation of G in Gap limit is made in cycles and holds for the grade as it stands.

Budgets at 714.3 ps
~~~~~~~~~~~~~~~~~~~

The budgets follow from the period in the same way as in Sizes and margins, at SS. Port budgets count from the mean clock arrival at the core registers.

.. list-table::
   :header-rows: 1

   * - Path
     - A stepping (888.9 ps)
     - Speed grade (714.3 ps)
   * - Register to register, the period less 25 ps of setup uncertainty
     - 863.9 ps
     - 689.3 ps
   * - ``rx_*`` to the first register, less the 355 ps input delay
     - 509 ps
     - 334 ps
   * - Register to ``dec_*``, less the 400 ps output delay
     - 464 ps
     - 289 ps
   * - Register to ``sb_*``, less the 445 ps output delay
     - 419 ps
     - 244 ps
   * - AHB ports, on the 2 ns ``fabric_clk``
     - 975 ps
     - 975 ps
   * - Ports without an interface budget, with 30% of the period outside (rounded up to the ps)
     - 267 ps outside, 597 ps inside
     - 215 ps outside, 474 ps inside
   * - SRAM output to its capture register, after a read of about 310 ps at SS
     - 554 ps
     - 379 ps
   * - Port registers about the mean clock arrival, at every corner
     - Within 44.4 ps
     - Within 35.7 ps

Path delays carry the 5% late derate, so a register-to-register path may take 656 ps before derating in the grade, against 823 ps in the A stepping. The SRAM row rests on the estimated read at SS and is an estimate too.

Port registers
~~~~~~~~~~~~~~

The sign-off holds each register on a port path within the larger of 5% of the period and 30 ps of the mean clock arrival, at each corner, which gives the last row of the budgets. An input register that is clocked early, or an output register that is clocked late, loses the difference from its port budget. The grade therefore has a clock budget for its 1,038 port registers (the input registers of ``rx_*`` and the output registers of ``dec_*`` and ``sb_*``). Its clock tree must clock each of them within 35.7 ps of the mean arrival at SS, TT and FF, in addition to meeting the limits of 350 ps insertion delay and 80 ps skew at SS.

The tree of the A stepping clocked these registers from -33.5 to +25.8 ps about the mean (run r15), only 2.2 ps inside the window of the grade on the early side. The clock tree is built again for the grade, so the budget has to be met there and cannot be taken over from the A stepping.

Line and valid share
~~~~~~~~~~~~~~~~~~~~

At one word a cycle the grade takes 512 bits / 714.3 ps = 716.8 Gb/s. It serves a DSP whose clock rises with its symbol rate, so the line keeps the ratio to the clock that it has in the A stepping and fills 83% of the cycles, about 595 Gb/s.

The start rule of Buffer and delivery is counted in cycles and does not change. Delivery begins with sub-frame a when ``sb_locked`` is sampled high no later than T_a + 164, which is D less the start lead. Lock is sampled at T_e2 + 9, and e2 is a + 117 for k of 9 or more, so the 117 valid words after word a must arrive within 155 cycles. That needs at least 117 / 155 = 75.5% valid cycles (116 / 155 = 74.8% for k of 8 or less). At 1.4 GHz it is a line of at least 0.755 x 716.8 = 541 Gb/s. The line of the grade gives 83%, as in the A stepping.

A slower line on a 1.4 GHz clock is outside the grade. On a 480 Gb/s line, for example, 67% of the cycles are valid, the 117 words after word a take about 175 cycles, lock is sampled near T_a + 184, and delivery begins with sub-frame a + 58. If you run the block on such a line, it behaves as this specification states for a low share of valid cycles, and sub-frame a is not delivered.

Crossings at 714.3 ps
~~~~~~~~~~~~~~~~~~~~~

The crossings (request, acknowledge, snapshot and core-in-reset level) and the path from ``rst_n`` to the reset synchronizer are bounded by ``set_max_delay`` without a hold check. The bound of 800 ps in the A and B steppings was set to be within one core period, which it is not at 714.3 ps. The grade bounds them to 714.3 ps, one core period at 1.4 GHz. The bound is a value of the mode, taken from the level together with the period, and it stays at 800 ps in the released levels. The RTL is the same in all levels.

The handshakes of Configuration and status crossings rest on edge counts that depend on the bound b and the core period Tc. On the configuration side, a fabric reset drops request at ``hclk`` edge F0, and a new snapshot is loaded at F4 at the earliest, after three quiet edges (F4 = F0 + 8 ns). On the status side, a core reset drops request at ``clk`` edge C0. When the nine quiet edges are counted from C1, the earliest load is at C10. A two-flop synchronizer first samples a value at some edge, and the logic behind it acts on the value two edges later. The table derives each step for both levels with a fabric period of 2.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - A stepping (Tc 888.9 ps, b 800 ps)
     - Speed grade (Tc and b 714.3 ps)
   * - 1. The core copies the configuration snapshot two ``clk`` edges after it first samples request, which was launched with the snapshot. The snapshot must therefore arrive within 2Tc.
     - 2Tc = 1,778 ps against b = 800 ps. Holds.
     - 2Tc = 1,429 ps against b = 714.3 ps. Holds, with 714 ps to spare.
   * - 2. A request that a fabric reset drops at F0 can still be copied by the core until F0 + b + 2Tc. The copy must end before the snapshot can change at F4.
     - F0 + 2.58 ns against F0 + 8 ns. Holds.
     - F0 + 2.14 ns against F0 + 8 ns. Holds.
   * - 3. The acknowledge of that copy falls by F0 + b + 3Tc and reaches the fabric by F0 + 2b + 3Tc. It must arrive before F3, so that the fabric sees it at F4 at the latest, where it blocks the load.
     - F0 + 4.27 ns against F3 = F0 + 6 ns, seen at F4 at the latest. Holds, with 1.73 ns to spare.
     - F0 + 3.57 ns, before F2, so seen at F3 at the latest. Holds, with 2.43 ns to spare.
   * - 4. The fabric copies the status snapshot two ``hclk`` edges after it first samples request. The snapshot must therefore arrive within 4 ns.
     - b = 800 ps. Holds.
     - b = 714.3 ps. Holds.
   * - 5. A status request that a core reset drops at C0 can still be copied by the fabric until C0 + b + 4 ns. The copy must end before the next load, at C10 or later.
     - C0 + 4.8 ns against C10 = C0 + 8.89 ns. Holds.
     - C0 + 4.71 ns against C10 = C0 + 7.14 ns. Holds.
   * - 6. The acknowledge of that copy falls by C0 + b + 6 ns and reaches the core by C0 + 2b + 6 ns. With the count from C1, it must arrive before C9, so that the core sees it at the loading edge C10 at the latest.
     - C0 + 7.6 ns against C9 = C0 + 8.0 ns. Holds, with 0.4 ns to spare.
     - C0 + 7.43 ns against C9 = C0 + 6.43 ns. Fails by 1.0 ns. The core can see the acknowledge at C11 or C12, after a new request rose at C10.
   * - 7. A core reset of R edges (C0 to C(R - 1)) starts the count after its last edge. The earliest load is then at C(R + 9), and the acknowledge must arrive before C(R + 8), which is C14 for six edges.
     - C14 = C0 + 12.44 ns. Holds, with 4.84 ns to spare.
     - C14 = C0 + 10.0 ns. Holds, with 2.57 ns to spare. Three edges or more are enough.
   * - 8. A core reset of six edges holds the core-in-reset level for 6Tc at its source. The fabric must sample it, to mark the image dirty and drop a request in flight, and its last clear of the status image must come after the last copy of step 5, which leaves 5Tc - 2 ns - b.
     - 5.33 ns, sampled at two ``hclk`` edges or more. Holds, with 1.64 ns to spare.
     - 4.29 ns, sampled at two ``hclk`` edges or more. Holds, with 0.86 ns to spare.

Step 6 is the count given in the comments of ``fa_cdc``, with the figures of 888.9 ps and 800 ps, and it assumes a core reset of one edge. In functional operation the core is reset at N + 2 edges when ``rst_n`` is sampled low at N edges. Because ``rst_n`` must stay low for at least four edges, every core reset that this specification allows has at least six edges, and step 7 applies in place of step 6. Only an ``rst_n`` pulse that no ``clk`` edge samples gives a shorter core reset, of two edges, in every level. The fabric can miss such a reset. The core then returns its configuration to the reset values while the fabric does not send the image again, so the lock unit stays silent until a register write, and a configuration transfer in flight stalls the handshake until a fabric reset. Step 5 holds in all cases, because a load comes at least ten ``clk`` edges (7.14 ns) after request falls and a copy ends within b + 4 ns = 4.71 ns of it, so no snapshot changes under a copy.

The path from ``rst_n`` to the reset synchronizer takes the same bound, and the edge counts of Core reset do not change.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

The netlist of the grade is synthesized for 714.3 ps, and mapping for the shorter period can add cells and area. The only limit on the cell count is the ceiling of the sign-off, 1.5 times the planned 100,000 cells (buffers and ties aside), so a synthesis at 714.3 ps can grow far past the size of the A stepping before any check fails. The ceiling is kept. The run record of the grade gives its synthesized cell count and standard-cell area against the 61,247 cells and 7,824 um2 of the A stepping, so that growth shows.

The outline was derived from 7,824 um2 of standard cells at 48% utilization, and the grade inherits it. The floorplan check of the A stepping holds the utilization at the floorplan to 48 +- 0.5% of the 28,355 um2 core, and the A netlist fills 47.97%. A netlist that grows by more than about 150 um2, or shrinks by more than about 134 um2, would fail that check, although the outline of the grade is not derived from its netlist. The floorplan check of the grade therefore reports the utilization in the inherited outline and does not hold it to 48%. Whether the netlist fits the outline is judged by placement, routing and the layout checks of the sign-off.

Implementation plan
~~~~~~~~~~~~~~~~~~~

The released A layout, timed with the clock at 714.3 ps, misses setup by 56.9 ps on 191 endpoints, all in the search slices: from the input registers (``u_input/in_data``) through the fan-out of the sign bits (about 190 ps) into the XOR and compare logic of a slice. No port path is among the worst. The plan takes each lever in the order in which it can be judged, and judges it at placement or global route.

- Synthesis. ABC maps for 714.3 ps in place of 888.9 ps. Its script maps for delay at its own depth, so a shorter period may give the same netlist, in which case synthesis is no lever and closure rests on placement and repair.
- Threshold voltage. As in the A stepping, synthesis maps to LVT and RVT cells, flops and clock buffers take the first flavour, and SLVT is barred in synthesis, so that only timing repair and the clock tree add it. The A stepping uses 2.16% SLVT against a cap of 25%, which leaves timing repair room for the shorter period. No share is planned in advance; the run record gives the share that repair took.
- Sign-bit fan-out and input registers. Placement is timing-driven at 714.3 ps, and repair after placement, after the tree and at global route buffers the sign bits for the new period. An own fan-out tree for the sign bits, and a region for the input registers against the slices, are kept in reserve for the case that repair leaves the slice paths short at placement.
- Density. The search band keeps the A stepping's target density of 0.60, because the grade has the same netlist and outline.
- Clock tree. The tree must hold the 1,038 port registers within 35.7 ps of the mean arrival (Port registers), the latest sink within 350 ps and the skew within 80 ps at SS. The tree builder joins each clock gate's clock pin to the tree at the depth that its own small subtree leaves, so gated groups arrive early. The grade's settings therefore (1) put SLVT buffers ahead of the clock pin of every gate whose registers arrive more than 10 ps before the mean, one buffer a round, (2) feed each SRAM's clock buffer one tree level nearer the root, because the SRAM pins, each a load of 25 fF, were the latest sinks, and (3) feed every ungated leaf buffer whose registers arrive more than 30 ps after the mean from one tree level nearer the root. Taking such a leaf buffer out and joining its flops to the net that fed it was tried first and made the latest sink later (run r25). All three are settings of the grade alone, and the A stepping's tree is built as before.
- Hold. The faster cells that setup repair may use shorten hold paths at FF. Hold repair runs with the delay cells free, as in the A stepping, and the hold-buffer share (under 10% of cell area) and the SRAM data-pin hold (an estimate from the typical-only SRAM view) are read in every run.

Results of the grade
~~~~~~~~~~~~~~~~~~~~

Run r26 built the grade from synthesis to GDS and gave SIGNOFF PASS with every own script passing, and the release run r27 rebuilt it from a fresh clone with the same DEF and figures. Its figures at SS unless named:

- Synthesis at 714.3 ps gave the A stepping's netlist (61,247 cells, 7,823.9 um2), so synthesis was no lever on this RTL.
- Setup +10.1 ps (TT +122.7, FF +181.9), on an input port path whose two hold cells take most of its 334 ps budget. The search-slice paths closed by placement at the new period and by repair, with no own fan-out tree and no region for the input registers.
- Hold +8.3 ps (TT +4.2, FF +2.3). Hold buffers 3.56% of cell area. SLVT 2.53% of cells, all of it from timing repair and the clock tree.
- Clock tree: latest sink 349.0 ps against 350, skew 43.6 ps against 80, port registers from -13.9 to +12.1 ps about the mean against the window of 35.7 ps. The early-gate step (six rounds, 87 buffers), the SRAM clock buffers one level up and one late leaf fed one level up made those figures; runs r20, r23 and r25 show each step's effect.
- Power at TT on the workload 162.5 mW, of it 92.7 mW in the SRAMs (an estimate); static IR drop 2.38% on the worst rail with 1.87 mW per SRAM added.
- Throughput 716.8 Gb/s on the bench at 714.3 ps, sideband latency 9 cycles, output latency 180 cycles.

The insertion delay has 1.0 ps to spare and the FF hold 2.3 ps, so a change to the grade's tree or hold repair should be judged against both.

Every one of the 512 ``rx_data`` inputs carries two HB4xp67 hold cells, which add 204.7 to 224.6 ps at SS (mean 209.3 ps) to the port's path, and 17 more inputs (15 ``scan_in`` bits, ``hresetn`` and ``ahb_haddr[4]``) carry 23 cells between them. No output path carries one. At FF the two cells give 67 to 74 ps, and the ``rx_data`` paths hold with 37.9 to 52.9 ps of slack, against a need of 25 to 35 ps to reach the 5 ps repair margin. The need comes from the spread of the clock tree: the capture register's late arrival lies 34.5 ps after the early arrival that the input delay counts from, most of it the 5% derate on about 200 ps of clock path. That need is about one HB4xp67 (34 to 37 ps at FF). Hold repair takes one cell for the whole run, the one with the most hold delay per area, so it can add only whole HB4xp67 cells. After the tree, 463 ports already had two and 49 had one, and from global routing on all 512 had two: where the estimate left one cell within the 3 ps margin, the repair added a second. The cell choice, not the margin, therefore doubled the delay. One HB4xp67 per port would, by an estimate that takes the second cell's delay and its input wire off each path, hold 507 of the 512 ports at FF with 5 ps or more and give each ``rx_data`` path about 105 ps more setup slack at SS. The A stepping has the same two cells per port, but needs 29 to 40 ps at FF and has 195.7 ps of setup slack, so there the second cell costs nothing. The released levels are not changed. These figures come from ``scripts/port_hold_cells.tcl`` on the grade's run r28 database, which is run r26's layout byte for byte, and from a reading of its stage databases.

C stepping
----------

The C stepping (level ``tangiero_fa_c``) adds a clear of the lock event counters that keeps traffic, and spare cells for a later metal-only fix. It is a functional ECO on the routed B-stepping database and keeps the B stepping's constraints (10 ps hold uncertainty, 100 ps maximum transition) with the A stepping's limits, at SS, TT and FF in both modes. Its register map is 2.0 (Register map 2.0 in the interface guide).

Function
~~~~~~~~

``COMMAND`` at 0x020 is write-only. Writing 1 to bit 0 (``clear_counts``) sets a pending bit, bit 23 of the configuration image. The snapshot that the fabric loads for a transfer takes the bit with the rest of the image, and the load drops it in the fabric, unless a ``COMMAND`` write with bit 0 set is in its data phase at that edge, in which case the bit stays set for the next transfer. A ``COMMAND`` write also marks the image dirty, as a write to any RW register does, so it starts a transfer.

In the core, bit 23 of ``cfg_image`` is 1 for exactly one cycle, after the edge at which the core copies a snapshot that carries it. At the next edge the lock unit loads ``acquired``, ``lost`` and ``missed`` with the event of that cycle (0 or 1) in place of the count. A core reset clears the bit with the other fields. The rest of the image, the lock state machine, the sideband and delivery are untouched.

``ID`` reads 0x4641_0200. Addresses 0x024 and above get the ERROR response, and 0x020 is an OKAY transfer that reads 0.

Patch
~~~~~

The released RTL, testbench and model are locked. The C change is ``eco/c_stepping_rtl.patch`` for the RTL and ``eco/c_stepping_bench.patch`` for the testbench and model, which ``make c_sources`` applies to fresh copies under ``build/c``. The C design file (``designs/tangiero_fa_c.json``) lists the copies, so the A stepping, the B stepping and the grade build from the released files alone.

The RTL patch touches four files. ``fa_regs`` widens the word decode to four bits, adds ``COMMAND`` and the pending bit, and returns the new ``ID``. ``fa_cdc`` widens the image, snapshot and ``cfg_image`` to 24 bits, returns the snapshot load to ``fa_regs`` as ``image_taken``, and makes bit 23 of ``cfg_image`` a one-cycle pulse. ``fa_lock`` takes ``cfg_clear_counts``. The top connects them.

ECO
~~~

``make eco_c`` runs on the final B database:

1. ``make c_synth`` synthesizes the patched RTL with the A stepping's settings.
2. ``eco/c_patch.py`` flattens that netlist and walks the fan-in cone of every register whose next state changed (``eco/c_registers.txt``: the 48 counter bits, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` bits 8 and 9, ``image_write`` and the three new registers) back to registers, ports and the two reset nets.
3. ``eco/c_stepping.tcl`` copies those gates into the database, joins each leaf where the old cone read it (after the same buffers and hold cells), moves the changed registers' D pins to the new cones and sweeps the gates that are left without load. The new registers are SDFHx1 scan flops of the flavour that synthesis chose. Each takes the clock leaf and scan enable of the register holding bit 22 of the same bus, and joins that register's chain just ahead of it, so it stays in its own clock domain and away from every synchronizer. The scan shift simulation works out each chain's polarity from the database, so the extra inversion needs no setting.
4. The new cells start at the mean place of the cells they connect to and are legalized with every B cell locked. No B cell moves. A port that no old-cone gate read is joined behind its input buffer, as every port is in the base.
5. ``repair_design`` mends the slew of what the patch changed, with placement estimates and a 20% margin: every net whose pins did not change is marked ``dont_touch`` for it, any base cell that it resizes gets its own size back, and the new buffers are legalized with the B cells locked. Synthesis drives the patch's fan-out with small gates and buffers, and base drivers that feed new gates carry more load: without this step run r29 had 65 pins over the 100 ps limit.
6. The spare groups are placed in the free sites (Spare cells).
7. Global routing is incremental, the wires of every net whose pins changed are removed, and ``eco/c_stepping_route.tcl`` routes them beside the kept wires, fills the rows and extracts the result.

The record of each run gives the cells added, removed and resized, and the nets rerouted, from the sign-off's ``frozen`` figures. The patch, spares aside, must change at most 1% of the B stepping's instances.

Spare cells
~~~~~~~~~~~

A spare group holds an INVx1, a BUFx2, a NAND2x1, a NOR2x1, an AOI21x1, an XOR2x1 and a DFFHQNx1, all RVT, and one TIELOx1 that drives every input of the group, the flop's clock and data included. Outputs stay open. The flop is not a scan flop and is on no chain, and with its clock tied it is no clock sink. Instances are named ``spare_ROW_SITE_KIND`` after the core row and site of the group's flop, and are placed FIXED in free sites. One group goes to each 20 um tile of the core that holds standard cells, beside the tile's cell nearest to its centre, and a cell still farther than 20 um from every member of a group gets a group of its own. ``scripts/check_spares.tcl`` measures the groups on the final database: every group complete, every input tied, every spare fixed, every standard cell within 20 um of every member of one group, and the spares at most 2% of the standard-cell area.

Setup margin behind the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves ``u_core_reset`` as ``core_reset``, the inverted output of the retiming register ``retime_stage2``, and reaches the core as a synchronous reset through a tree of 63 buffers and inverters up to ten levels deep. The tree ends at 512 gate inputs in eight units, most of them in ``u_buffer_ctrl`` (232) and ``u_input`` (121). The C patch joins the counter clear to one leaf of this tree, ``u_lock/wire17559``, so the next state of the 48 counter bits now passes through the whole tree and then through the clear decode. Every figure in this section is from the run r30 database, which run r31 rebuilt byte for byte, timed at SS in func mode with the B constraints and the sign-off's own SS parasitics. The ECO's extraction gives the same figures to 0.1 ps.

The worst setup path runs from ``retime_stage2`` to ``u_lock/lost[12]`` with +32.3 ps of slack, on the release edge of the reset. Every endpoint under +111 ps is a counter bit, and the first other endpoint is a ``u_search`` register at +111.5 ps, the B stepping's worst endpoint. The launch clock reaches ``retime_stage2`` at 332.0 ps on ``clkbuf_leaf_240_clk_trunk_regs``, close to the latest sink of the tree. The capture clock reaches ``lost[12]`` at 272.0 ps early (315.3 ps late) on ``clkbuf_leaf_171_clk_trunk_regs``, and the two paths share the tree down to ``clkbuf_0_clk_trunk_regs``, which gives back 22.3 ps of reconvergence pessimism. The capture end therefore sees 37.7 ps less clock than the launch end. With 25.0 ps of uncertainty and a setup time of 31.7 ps, the data must arrive by 1126.5 ps and arrives at 1094.2 ps.

The 547.1 ps from the launch clock pin to the output of ``u_lock/wire17559`` are 67.5 ps of clock to output, 54.6 ps in the two reset gates and 425.0 ps in the eight tree stages (359.3 ps in the cells and 65.8 ps in 395 um of wire, a third of it on ``net8321``). The clear decode behind the tree adds 215.1 ps. In the B database, timed with its own extraction, the same trunk ended in an AO21 and a NOR2 (64.6 ps), and its worst path through the trunk had +181.8 ps, so the C change took 149.5 ps of the trunk's margin. Delays include the 5% late derate, and L and R in the table stand for the LVT and RVT flavours. The last column gives the extra capacitance on the stage's output net, placed at the driver, that makes the first of two limits fail: setup at SS on a path through the stage (S) or the 100 ps slew limit on a pin of the net (T).

.. list-table:: Worst setup path at SS (run r30 database)
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ps)
     - Fan-out
     - Net (um)
     - Wire (ps)
     - Slew (ps)
     - Arrival (ps)
     - Added load (fF)
   * - ``retime_stage2`` CLK to QN
     - SDFHx1 (L)
     - 67.5
     - 2
     - 2.2
     - 0.1
     - 34.5
     - 399.6
     - 
   * - ``u_core_reset/_4_``
     - NOR2x1 (R)
     - 31.0
     - 1
     - 0.5
     - 0.2
     - 37.5
     - 430.8
     - 
   * - ``u_core_reset/_6_``
     - NOR2x2 (L)
     - 23.2
     - 1
     - 23.5
     - 2.2
     - 29.5
     - 456.3
     - 9.7 S
   * - ``place8321``
     - BUFx5 (L)
     - 44.8
     - 4
     - 132.1
     - 13.8
     - 60.2
     - 514.8
     - 15.6 T
   * - ``place8320``
     - BUFx5 (L)
     - 47.1
     - 2
     - 43.4
     - 10.7
     - 45.7
     - 572.6
     - 22.9 S
   * - ``wire16671``
     - BUFx12f (R)
     - 40.5
     - 4
     - 61.8
     - 8.4
     - 32.6
     - 621.5
     - 41.9 S
   * - ``place8319``
     - BUFx5 (L)
     - 38.9
     - 3
     - 51.8
     - 10.6
     - 42.6
     - 671.0
     - 23.1 S
   * - ``place8318``
     - BUFx5 (L)
     - 53.8
     - 18
     - 31.8
     - 5.2
     - 48.2
     - 729.9
     - 17.7 T
   * - ``place8317``
     - BUFx5 (L)
     - 56.2
     - 17
     - 35.0
     - 12.7
     - 64.3
     - 798.8
     - 10.0 T
   * - ``place8314``
     - BUFx10 (L)
     - 44.1
     - 5
     - 15.4
     - 2.2
     - 20.5
     - 845.2
     - 39.9 S
   * - ``u_lock/wire17559``
     - BUFx16f (R)
     - 33.9
     - 3
     - 5.7
     - 1.0
     - 12.8
     - 880.2
     - 54.2 S
   * - ``u_lock/eco_c__1156_``
     - NOR2x2 (R)
     - 29.6
     - 7
     - 6.1
     - 0.3
     - 54.1
     - 910.1
     - 5.9 S
   * - ``u_lock/eco_c__1157_``
     - INVx1 (R)
     - 35.4
     - 3
     - 5.8
     - 0.4
     - 38.2
     - 945.9
     - 3.8 T
   * - ``u_lock/eco_c__1158_``
     - BUFx2 (L)
     - 51.9
     - 10
     - 14.0
     - 1.7
     - 52.2
     - 999.4
     - 5.2 T
   * - ``u_lock/eco_c__1159_``
     - BUFx2 (L)
     - 57.5
     - 10
     - 7.5
     - 1.5
     - 58.4
     - 1058.4
     - 3.8 T
   * - ``u_lock/eco_c__1265_``
     - AOI21x1 (R)
     - 35.5
     - 1
     - 5.1
     - 0.3
     - 41.2
     - 1094.2
     - 

Wire, slew and arrival are taken at the input of the next stage on the path, and the last row's at the D pin of ``lost[12]``. A load of the tree averages 0.50 fF of pin and 0.39 fF of wire, so 1 fF is about one more gate input nearby.

A later change in the core domain behind the reset has 32.3 ps for any delay that it adds on the trunk from ``core_reset`` to ``u_lock/wire17559`` or in the clear decode, because every one of those stages is on the worst path. Off the trunk, the least slack through a tree stage is +178.5 ps (the C branch ``u_lock/eco_c__1030_``) and the least through a base stage +188.5 ps (``place8313`` and ``u_buffer_ctrl/place8312``). Loads are tighter. On the trunk, ``core_reset`` takes 9.7 fF before setup fails and ``place8317`` 10.0 fF before its net reaches 100 ps. The clear decode takes 3.8 to 5.9 fF on each of its four nets, about four gate inputs. Off the trunk, the slew limit comes before setup on every one of the 55 tree nets, and 23 of them take less than 6 fF: the sixteen lane-buffer inverters (``gen_lane[*].u_lane_buffer/_779_``, 4.1 to 5.9 fF), ``u_input/place7762`` (3.7 fF), ``u_buffer_ctrl/place8311``, ``place8316``, ``u_cdc/place7757``, ``u_buffer_ctrl/_1360_``, ``u_input/_1565_`` and ``place8315`` (4.5 to 5.1 fF). If you need the reset in new logic, take it from a tree net with room, outside the trunk and the clear decode, or drive the new loads through a buffer of their own. Each figure moves one net at a time, and a load far down a net adds wire resistance that these figures leave out, so a real change must be timed again.

Frozen items of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The C ECO's sign-off configuration (``tangiero_fa_c_eco``) keeps ``pins``, ``pin_order`` and ``outline`` in its ``[frozen]`` table against the B database. Placement and the clock tree are held by ``scripts/check_eco.tcl`` in ``make eco_c_check``, which judges changes by kind. No base cell may move (``ECO_MOVE_LIMIT_UM=0``), a removed base cell is noted, the spares are left out by one pattern (``spare_*``), and a register that joins an existing clock leaf is allowed (``ECO_NEW_SINKS=1``). Any other cell that joins or leaves a clock network fails, clock buffers, inverters and gates included, and a resized clock cell is noted.

The sign-off's ``frozen.except`` takes names, as the failure prints them, with ``*`` as the only wildcard, and one list serves every kept item. An entry that matches no change fails the ``listed`` item. The table below gives the ``frozen`` group of the sign-off command (1.6d) on the run r30 database, with ``placement`` and ``clock_tree`` added to ``keep``, in scratch copies of the configuration. Without exceptions, ``placement`` fails on the 288 gates that the ECO swept (260 in ``u_lock``, 22 in ``u_regs`` and 6 in ``u_cdc``, printed as ``u_cdc._0822_ (removed)``). ``clock_tree`` fails on 75 cells: the 72 spare flops, which the item counts as added although their clock pins are tied low, and the three new registers ``u_cdc.cfg_image[23]$_SDFF_PP0_``, ``u_cdc.config_snapshot[23]$_DFFE_PP_`` and ``u_regs.image[23]$_SDFF_PP0_``.

.. list-table:: ``frozen`` on the run r30 database with placement and clock tree kept
   :header-rows: 1

   * - ``except``
     - ``placement``
     - ``clock_tree``
   * - None
     - Fails, 288 removed
     - Fails, 75 added
   * - ``spare_*_dff`` and the 288 swept gates by name
     - Passes
     - Fails, the 3 new registers
   * - The above and the 3 registers by name (292 entries)
     - Passes
     - Passes
   * - ``spare_*_dff``, ``u_cdc._*``, ``u_lock._*``, ``u_regs._*``
     - Fails, 5 placement buffers in ``u_lock`` (``place7186`` and others)
     - Fails, the 3 new registers
   * - ``spare_*_dff``, ``u_cdc.*``, ``u_lock.*``, ``u_regs.*``
     - Passes
     - Passes

The items can thus express the C change, but only in one of two forms. The first lists the swept gates and the new registers one by one. The swept gates carry synthesis names like those of the gates kept beside them, and five are placement buffers, so no pattern narrower than a unit selects them, and the list holds only for one result of the patch and the sweep. The second exempts whole units, which takes the 2,238 B cells of ``u_lock``, ``u_cdc`` and ``u_regs`` out of both items, so a moved cell or an added clock cell there would pass. The own check holds every base cell without a list, so the sign-off keeps only the items that the ECO leaves unchanged. The ``frozen`` figures (1,089 cells added, 288 removed, 0 resized, 0 moved, 2,620 nets rerouted) do not depend on ``keep``, and the ECO-size goal reads them in every run.

D stepping
----------

The D stepping (level ``tangiero_fa_d``) is a metal-only revision of the C stepping. The C base layers are treated as made, so the change is confined to the masks V1, M2, V2, M3, V3 and M4 and uses the spare cells that the C stepping placed. It keeps the B stepping's constraints (10 ps hold uncertainty, 100 ps maximum transition) with the A stepping's limits, at SS, TT and FF in both modes. Its register map is 2.1 (Register map 2.1 in the interface guide).

Function
~~~~~~~~

``ID`` reads 0x4641_0201, and a write to a read-only word (``ID``, ``STATUS``, ``LOCK_COUNT`` or ``MISS_COUNT``) starts the two-cycle ERROR response like any other bad transfer. In ``fa_regs`` the decode adds ``ahb_hwrite`` with a read-only word to ``bad_transfer`` for the ERROR start only, so such a write is still not accepted and marks no image dirty. Nothing else changes.

Patch
~~~~~

The released RTL, testbench and model and the C patches stay as they are. ``eco/d_stepping_rtl.patch`` and ``eco/d_stepping_bench.patch`` are applied after the C patches by ``make d_sources`` to copies under ``build/d``, and the D design file (``designs/tangiero_fa_d.json``) lists them. ``make d_synth`` synthesizes the D RTL with the A stepping's settings. Its netlist is the sign-off's reference (``files.synth``), so ``equiv`` proves the final netlist against it and ``rtl`` against the D RTL.

No tool computes a metal-only patch. It was designed from the logic difference: the next-state functions of every register of ``u_regs`` and ``u_cdc`` were compared between the final C netlist and the flattened D netlist over 65,536 random bus transfers weighted toward legal addresses, in a one-off simulation of both netlists that is not kept in the repository, and only ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[0]`` differ. Existing C nets were then found for each term of the new functions in the same way, and the sign-off's ``equiv`` proves the result. ``eco/d_patch.tcl`` states the patch as a list of spare gates and pin moves, with the function that each existing net carries.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output and function
   * - ``spare_188_4341_nand2``
     - ``eco_c_net_24961`` (not word 0), ``eco_c_net_25183`` (not words 5 to 7)
     - ``eco_d_read_only``, a read-only word on a legal address
   * - ``spare_188_4341_aoi21`` (B tied, a NAND2)
     - ``net11505`` (``ahb_hwrite``), ``eco_d_read_only``
     - ``eco_d_read_only_write_n``
   * - ``spare_188_4341_inv``
     - ``eco_c_net_25177`` (``bad_transfer``)
     - ``eco_d_bad_n``
   * - ``spare_264_4243_nand2``
     - ``eco_d_bad_n``, ``eco_d_read_only_write_n``
     - ``eco_d_error``, bad transfer or read-only write
   * - ``spare_326_4235_nand2``
     - ``eco_c_net_24974`` (read accepted, fabric out of reset), ``eco_c_net_24865`` (word 0)
     - ``eco_d_id_read_n``
   * - ``spare_264_4243_aoi21`` (A1 and A2 tied, an inverter)
     - ``u_regs/_091_`` (C next state of ``ahb_hrdata[0]``)
     - ``eco_d_hrdata0_c_n``
   * - ``spare_326_4235_aoi21`` (B tied, a NAND2)
     - ``eco_d_hrdata0_c_n``, ``eco_d_id_read_n``
     - ``eco_d_hrdata0``, the D next state of ``ahb_hrdata[0]``

Two pins move: ``u_regs/eco_c__763_/B`` from ``eco_c_net_25177`` to ``eco_d_error``, which gives the D next state to both ``ahb_hreadyout`` and ``ahb_hresp``, and the D pin of ``u_regs/ahb_hrdata[0]`` from ``u_regs/_091_`` to ``eco_d_hrdata0``. No spare flop is used, so no clock sink or scan cell is added, and the chains and the clock tree stay as in C.

Masks
~~~~~

A V1 landing of VIA12 is 22 nm tall in M1, so it lies wholly inside a pin only on an upright bar. Nearly half of C's landings reach beyond their pin, and removing or adding such a landing changes the M1 mask. The route therefore keeps every landing that still serves a pin, and the spare inputs were chosen so that every tie landing removed lies inside its pin (an AOI21 serves as a NAND2 or an inverter where its third pin's tie landing reaches out).

``make eco_d`` runs the scripts of every metal-only change on the final C database, with ``eco/d_patch.tcl`` as its patch:

1. ``eco/metal_patch.tcl`` connects the spares and moves the pins that the patch names, and writes the plan. A new net is routed whole. A base net keeps its C wiring. A pin that it lost is cut away, and each pin that it gained is reached by a branch to its nearest existing input pin, which takes a second landing beside the first.
2. ``eco/metal_hold.py`` writes a scratch DEF in which every net that is not routed is special wiring with the same shapes, so the router can neither move nor rip it up. It cuts the wiring of each lost pin back to the nearest junction on M2 to M4, keeping a short wire on a landing that stays, and stops if a cut would touch M1 or V4 and above. It also puts V1 keep-outs over the parts of each pin to be reached that are too low for a whole landing.
3. ``eco/metal_route.tcl`` routes the new nets and the branches on M2 to M4 in that scratch layout and stops on any violation. A violation between a branch and its own net's held wiring is counted apart, because the two are one net again once merged.
4. ``eco/metal_final.tcl`` adds the routed wiring to the patched database statement by statement, writes the database, DEF and netlist and extracts the parasitics.

The D ECO's sign-off configuration (``tangiero_fa_d_eco``) holds in its ``[frozen]`` table the base layers (every cell, fill and taps included, in its C place), the clock tree, the pins, the pin order, the outline and every shape on V4 and above. ``make check_m1`` holds M1: every M1 shape of D is in C and back, apart from V1 landings that lie wholly inside a pin.

Transition of the tapped nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every base net that gains a spare load must stay within 100 ps at SS with no resize or buffer. The taps were chosen on nets with room from the C database's SS transitions, and every spare is within about 27 um of its tap, so no spare buffer is needed. ``make eco_d`` reports each tapped net's worst transition at SS on both databases with their own extraction.

Results
~~~~~~~

Run r33 built the D stepping on the development build, and its sign-off passed with ``--record`` (``runs/r33_d_stepping_signoff.rst``). The ECO takes 5 minutes at 8 threads and gives the same DEF when run again. Seven spares are used and two pins moved. The ``frozen`` figures are 0 cells added, removed, resized or moved and 17 nets rerouted, which are the changed nets. The new wiring is 27.3 um on M2, 162.4 um on M3 and 13.7 um on M4 with 160 vias on V1 to V3, and the cuts remove 14.9 um of M2 and M3 and 27 vias. ``make check_m1`` finds the M1 mask unchanged, with 32 new landings wholly inside their pins. Setup at SS is +32.3 ps, the C stepping's core-reset path, and the patched AHB endpoints keep more than 400 ps. Hold at FF is +4.0 ps, and every clock figure is the C stepping's. The tapped nets reach at most 85.1 ps at SS. After the change every kind of spare is within 29.2 um of every standard cell, and the inverter, NAND2 and AOI21 are the kinds that a further change finds farther than 20 um away in places.


Status acknowledge patch
------------------------

Every level carries the status acknowledge patch, a metal-only change of its routed layout. In ``fa_cdc`` the fabric reset no longer clears the status acknowledge, so status snapshots keep crossing while the fabric is in reset (Fabric reset). The released RTL, testbench and model and the C and D patches stay as they are. ``make status_ack_sources`` applies ``eco/status_ack_rtl.patch`` and ``eco/status_ack_bench.patch`` after each level's own patches, to copies under ``build/status_ack`` (``base`` for the A and B steppings and the 1.4 GHz grade, ``c`` and ``d`` for the C and D steppings), and the design files list them. ``make status_ack_synth_LEVEL`` synthesizes each copy with the level's settings, and that netlist is the level's ``files.synth``.

Patch
~~~~~

In every level the acknowledge's next state comes from one AND2 (``u_cdc/_1526_``) of the synchronized request and the inverted fabric reset. ``eco/status_ack.tcl`` finds that gate from the acknowledge register, checks its two inputs by their drivers, and moves the input on the inverted fabric reset to the request's net. The gate then passes the request alone. No cell is added, removed or moved, and the clock tree and scan chains stay as they are.

``make status_ack_LEVEL`` runs the patch on the level's final layout with the scripts of every metal-only change (``eco/metal_patch.tcl``, ``eco/metal_hold.py``, ``eco/metal_route.tcl`` and ``eco/metal_final.tcl``, described under D stepping). The inverted fabric reset is cut free of the gate's pin, and the request's net reaches it by a branch on M2 to M4 from its nearest existing input pin. Each level's sign-off configuration (``tangiero_fa``, ``tangiero_fa_b``, ``tangiero_fa_fast``, ``tangiero_fa_c`` and ``tangiero_fa_d``) signs off its patched layout, with its views. Its ``[frozen]`` table holds the base layers, the clock tree, the pins, the pin order, the outline and every shape on V4 and above against the layout before the patch, and ``make check_m1`` holds M1. The ECOs keep their own configurations on the layouts before the patch, each with its ``[frozen]`` table against its base and its targets: ``tangiero_fa_b_eco`` against the A layout with the 3% ECO-size goal, ``tangiero_fa_c_eco`` against the B layout with the 1% goal, and ``tangiero_fa_d_eco`` against the C layout. The ECO checks (``make eco_check``, ``make eco_c_check``, ``make eco_d_check``) run on both the ECO's own layout and the patched one, which the patch leaves with the same cells.

Results
~~~~~~~

Run r35 patched every level on the development build (``runs/r35_status_ack_patch.rst``). In each level the patch moved ``u_cdc/_1526_/B``, the route left no violation, two nets changed on V1 to M3, and ``make check_m1`` found the M1 mask unchanged with three landings inside the AND2's pins. The request net's transition at SS rose by 2 ps, to 24.7 ps. Setup and hold at every corner are those of the layout before the patch to 0.1 ps. The abstracts did not change, and the models changed by at most 0.12% in any table value (run r37). Each level's sign-off passed with every own script, and a DRC draw with seed 7 checked the one window that holds the changed wiring, which the default draw leaves out. Release 1.3 (run r37) signed off all five patched levels and the three ECO configurations in one clean run.
