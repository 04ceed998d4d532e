Tangiero-FA interface guide
===========================

Tangiero-FA sits between carrier recovery and the FEC decoder. You feed it one 512-bit word per ``clk`` cycle with ``rx_valid``, and it returns the aligned and remapped stream on ``dec_*`` a fixed 180 cycles later once it has locked. It reports each alignment word that it finds on the sideband ``sb_*``. Software sets thresholds, the miss limit and an optional forced mapping, and reads the lock status, over a 32-bit AHB-Lite slave on ``hclk``. Behaviour, latencies and the numbers behind them are in the specification.

Ports
-----

Every port is sampled or driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.125 GHz, or 1.4 GHz in the speed grade ``tangiero_fa_fast``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, low for at least four ``clk`` edges
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - A word is present. No backpressure.
   * - ``rx_data``
     - in
     - 512
     - ``clk``
     - 64 symbols, symbol n at bits 8n + 7 to 8n
   * - ``sb_valid``
     - out
     - 1
     - ``clk``
     - One cycle per accepted alignment word
   * - ``sb_locked``
     - out
     - 1
     - ``clk``
     - Lock level
   * - ``sb_lane``
     - out
     - 4
     - ``clk``
     - Lane position k of the reported word
   * - ``sb_swap``
     - out
     - 1
     - ``clk``
     - 1 when the polarizations are swapped
   * - ``sb_quad_x``, ``sb_quad_y``
     - out
     - 2 each
     - ``clk``
     - Quarter turns seen on the polarization that carries AX and on the one that carries AY
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - An output word is present
   * - ``dec_sof``
     - out
     - 1
     - ``clk``
     - First word of a sub-frame
   * - ``dec_data``
     - out
     - 512
     - ``clk``
     - Aligned and remapped word, same symbol layout as ``rx_data``
   * - ``hclk``
     - in
     - 1
     - 
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released synchronously
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 to shift the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - 
     - Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``

Input stream
------------

Drive ``rx_valid`` high with each word. Idle cycles may fall anywhere. Words sampled while the core is in reset, and the two words sampled at the edges after ``rst_n`` falls, are discarded. The first word sampled at the fifth edge after ``rst_n`` rises is accepted.

Sideband
--------

``sb_valid`` is high for one cycle for each alignment word that the lock unit accepts:

- the first detection in hunt,
- the two confirmations (the second raises ``sb_locked`` in the same cycle),
- each alignment word found while locked, with the quadrants that were seen.

``sb_lane``, ``sb_swap``, ``sb_quad_x`` and ``sb_quad_y`` are valid with ``sb_valid`` and hold their values until the next report. They are 0 after a core reset. A report is sampled 9 cycles after the edge at which the word holding the alignment word's last symbol was sampled. ``sb_locked`` falls when lock is lost, with no report.

When the quadrants reported while locked differ from those of the lock, the aligner keeps remapping with the quadrants of the lock. You are expected to correct the slip in carrier recovery.

Output stream
-------------

``dec_valid`` is low before lock, after loss of lock and during a core reset. Once locked, each valid input word from the first delivered sub-frame on produces one output word exactly 180 cycles after it entered, so output valid follows input valid with a fixed delay. Output word j holds lanes k to 15 of input word a + j and lanes 0 to k - 1 of input word a + j + 1, remapped. ``dec_sof`` marks the first word of each sub-frame and is high only with ``dec_valid``. ``dec_data`` changes only with ``dec_valid`` high and holds the last delivered word otherwise.

Lane buffers
------------

Each of the sixteen lanes stores its 32 bits of every valid word in its own SRAM, in pairs of words with packed write indices 2p and 2p + 1. The buffers are internal, but you see their accesses in the macros' power and when you simulate with the SRAM model. They follow these rules:

.. list-table::
   :header-rows: 1

   * - Access
     - Rule
   * - Slots
     - Counted from the end of the core reset, writes take even cycles and reads odd ones, so no SRAM makes the same kind of access at two consecutive edges. No SRAM is accessed while the core is in reset.
   * - Writes
     - Each pair is written once, in the first write slot after its second word has entered. The number of writes therefore equals the number of completed pairs, or falls at most two short of it while pairs are in flight.
   * - Reads
     - A lane reads only in the read window of a word that is delivered. Every read is followed by a delivered output word within 16 cycles (the start lead). A mapping change or ``CONTROL.enable`` cleared can halt words whose window has already been read, so this holds only while no new image is landing.
   * - Lanes
     - Every lane receives its pair at the same time and reads in the same window, so all sixteen SRAMs are enabled at the same edges for the same kind of access.

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes. The table gives register map 1.0, and maps 2.0 and 2.1 change it as described in their own sections.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x46410100 in map 1.0
     - Block identifier and register map. Each map returns its own value (Telling the steppings apart).
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 ``enable``
     - 1
     - 0 holds the lock unit in hunt with the sideband silent and delivery stopped
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 3:0 ``ax``, 11:8 ``ay``
     - 6, 6
     - Mismatch threshold for the polarization tested against AX and for the one tested against AY
   * - 0x00C
     - ``MISS_LIMIT``
     - RW
     - 3:0 ``limit``
     - 4
     - Consecutive missed sub-frames that end lock. 0 acts as 1.
   * - 0x010
     - ``FORCE``
     - RW
     - 0 ``enable``, 7:4 ``lane``, 8 ``swap``, 13:12 ``quad_x``, 17:16 ``quad_y``
     - 0
     - Forced mapping for the data path
   * - 0x014
     - ``STATUS``
     - RO
     - 0 ``locked``, 2:1 ``state``, 3 ``image_pending``, 4 ``core_in_reset``, 11:8 ``lane``, 12 ``swap``, 17:16 ``quad_x``, 21:20 ``quad_y``, 27:24 ``miss_run``
     - 0
     - Lock state and hypothesis of the lock unit
   * - 0x018
     - ``LOCK_COUNT``
     - RO
     - 15:0 ``acquired``, 31:16 ``lost``
     - 0
     - Entries to and exits from the locked state, saturating
   * - 0x01C
     - ``MISS_COUNT``
     - RO
     - 15:0 ``missed``
     - 0
     - Sub-frames missed while locked, the miss that ends lock included, saturating

``STATUS.state`` is 0 hunt, 1 confirm 1, 2 confirm 2 and 3 locked. ``STATUS.lane``, ``swap``, ``quad_x`` and ``quad_y`` give the hypothesis of the last report. ``STATUS.miss_run`` is the current run of missed sub-frames, and reads 0 outside the locked state. The counters are cleared by a core reset, and from map 2.0 on also by ``COMMAND.clear_counts``. The reset values of ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` are those of a core reset, because a fabric reset leaves them following the core.

``STATUS.image_pending`` is 1 from a write to any RW register, or from the end of either reset, until the transfer that carries the new image has been acknowledged by the core. Poll it to know when a setting has taken effect. An image lands in the core within 40 ns of the write, or of the end of the reset, that starts it, a transfer in flight included. While the core is in reset it reads 0 with the other fields, and it reads 1 from the end of the core reset until the image has landed.

Register map 2.0 (C stepping)
-----------------------------

The C stepping (``tangiero_fa_c``) implements register map 2.0. It is map 1.0 with a new identifier and one write-only register, so a driver written for 1.0 runs unchanged on it. The A stepping, the B stepping and the 1.4 GHz grade implement map 1.0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Map 1.0 (A, B, grade)
     - Map 2.0 (C)
   * - 0x000
     - ``ID``
     - RO, 0x46410100
     - RO, 0x46410200
   * - 0x004 to 0x01C
     - ``CONTROL`` to ``MISS_COUNT``
     - As above
     - As above
   * - 0x020
     - ``COMMAND``
     - ERROR response
     - WO, bit 0 ``clear_counts``, reads 0
   * - 0x024 and above
     - 
     - ERROR response
     - ERROR response

Writing 1 to ``COMMAND.clear_counts`` restarts ``acquired``, ``lost`` and ``missed`` from zero without a core reset, so lock, the sideband and delivery carry on. Writing 0 leaves the counters as they are, and a read of ``COMMAND`` returns 0 with an OKAY response. Any write to ``COMMAND`` starts a configuration transfer, as a register write does, so ``STATUS.image_pending`` reads 1 until that transfer has landed. Use it to count lock events over a measurement window.

The request travels to the core with the configuration image, like a register write. The fabric keeps it as a pending bit of the image, which is set by the write and dropped when the bit is copied into the snapshot that the core takes. The counters restart at the first ``clk`` edge after that image lands in the core, and an event counted at that edge counts as the first after the clear, so no event after the clear is lost. No other field of the image or of the core changes.

To read counters that start from the clear:

1. Write 1 to ``COMMAND``.
2. Poll ``STATUS`` until ``image_pending`` reads 0. The counters in the core have restarted by then.
3. Wait at least 20 ``hclk`` cycles more before you read ``LOCK_COUNT`` and ``MISS_COUNT``. The status snapshot is renewed at least every 32 ns and reaches the fabric within 8 ns, so a read issued 40 ns or more after the core's clearing edge shows the restarted counters. ``image_pending`` falls at least 4 ns after that edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A clear while no transfer is in flight
     - Carried by the next transfer, which the write starts.
   * - A clear while a transfer is in flight
     - If the snapshot in flight was taken before the write, the clear goes with the next transfer, which starts when the one in flight ends.
   * - A clear written in the cycle in which the snapshot is taken
     - The write wins. The pending bit stays set and goes with the next transfer.
   * - Two clears before the first has been copied into a snapshot
     - One clear.
   * - A second clear after the first was copied into a snapshot, before ``image_pending`` falls
     - Two clears. The second goes with the next transfer, so events between the two landings are dropped once more.
   * - An event counted at the clearing edge
     - The counter reads 1 afterwards.
   * - A counter at 65,535 (saturated)
     - Restarts from 0, or 1 with an event at the clearing edge.
   * - A clear while locked
     - ``sb_locked`` stays high, and delivery and the sideband are untouched.
   * - A clear and a fabric reset
     - The fabric reset drops a clear that has not been copied into a snapshot. A clear already in a snapshot lands if the core took the transfer before the reset dropped it, and is lost otherwise. A fabric reset alone never clears the counters. Write the clear again after a fabric reset.
   * - A clear and a core reset
     - The core reset clears the counters itself. A clear that is still pending lands with the image after the core reset, before the lock unit can lock.

Register map 2.1 (D stepping)
-----------------------------

The D stepping (``tangiero_fa_d``) implements register map 2.1. It is map 2.0 with a new identifier and an ERROR response to a write to a read-only register. Map 2.0 takes such a write with OKAY and ignores it, which hides a driver's address faults.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Map 1.0 (A, B, grade)
     - Map 2.0 (C)
     - Map 2.1 (D)
   * - Read of ``ID`` (0x000)
     - 0x46410100
     - 0x46410200
     - 0x46410201
   * - Read of ``STATUS``, ``LOCK_COUNT`` or ``MISS_COUNT`` (0x014 to 0x01C)
     - As in Register map
     - As in Register map
     - As in Register map
   * - Write to ``ID``, ``STATUS``, ``LOCK_COUNT`` or ``MISS_COUNT``
     - OKAY, ignored
     - OKAY, ignored
     - ERROR, ignored
   * - Read or write of ``CONTROL`` to ``FORCE`` (0x004 to 0x010)
     - As in Register map
     - As in Register map
     - As in Register map
   * - Read of ``COMMAND`` (0x020)
     - ERROR
     - 0, OKAY
     - 0, OKAY
   * - Write to ``COMMAND``
     - ERROR
     - ``clear_counts``, OKAY
     - ``clear_counts``, OKAY
   * - Address 0x024 and above, size other than 32 bits, or address bits 1:0 not zero
     - ERROR
     - ERROR
     - ERROR

In map 2.1 a write to ``ID`` (0x000), ``STATUS`` (0x014), ``LOCK_COUNT`` (0x018) or ``MISS_COUNT`` (0x01C) gets the two-cycle ERROR response and changes nothing. It starts no configuration transfer, and ``STATUS.image_pending`` does not rise. Reads of these registers are unchanged, and a read of ``COMMAND`` still returns 0 with OKAY. Every other address and size behaves as in map 2.0, and the ERROR cases of map 2.0 keep their response.

From map 2.1 on, ``ID`` is defined by fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 31:16
     - 0x4641 for this block
   * - 15:8
     - Register map
   * - 7:0
     - Revision of the map

Compare bits 31:8 to find the map, and read bits 7:0 for its revision. The values of the earlier maps read the same way, so the A stepping is map 1.0, the C stepping 2.0 and the D stepping 2.1.

A map 2.0 driver runs unchanged on the D stepping if it never writes a read-only register and finds ``COMMAND`` by bits 31:8 of ``ID`` or by probing 0x020. A driver that compares all 32 bits of ``ID`` with 0x46410200 must accept 0x46410201 as well.

In map 2.1 a write to a read-only register meets other requests as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Presented in the data phase of a read
     - The read completes with its data and OKAY. The write is taken at the end of that cycle and gets ERROR.
   * - Presented in the data phase of a write
     - The write completes with OKAY and takes effect, and starts its configuration transfer as usual. The read-only write gets ERROR and adds nothing to that transfer.
   * - Followed by a read
     - The read is taken at the end of the second ERROR cycle and served as usual. A read of the register that was written shows no trace of the write.
   * - Followed by a write
     - The write is taken at the end of the second ERROR cycle and takes effect as usual.
   * - Presented in the first cycle of an earlier ERROR response, of any cause
     - Not taken at the end of that cycle, because ``ahb_hready`` is low. The master either cancels it, as AHB-Lite allows after an ERROR, or holds it into the second cycle, where the next case applies.
   * - Presented in the second cycle of an earlier ERROR response
     - Taken at the end of that cycle, and gets its own two-cycle ERROR response. ``ahb_hresp`` is then high for four cycles in a row.
   * - As a beat of a burst
     - The beats are single transfers, and those before it complete. After the ERROR the master may cancel the rest of the burst or go on, and each beat that it issues is served on its own.
   * - While the fabric is in reset
     - Ignored, with ``ahb_hreadyout`` high and OKAY, like every other transfer.
   * - While the core is in reset
     - The fabric answers as usual, with ERROR.
   * - In the first cycle after either reset ends
     - Taken, and gets ERROR. After a fabric reset this is the transfer sampled at the first edge with ``hresetn`` high. ``STATUS.image_pending`` follows only the image that the end of the reset sends.
   * - In scan shift
     - Not served. The fabric's flops, the bus outputs among them, form the scan chains, so ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` carry scan data and every register is undefined. Functional transfers need ``test_mode`` and ``scan_en`` low. A fabric reset makes the registers defined again, and the lock state and counters need a core reset.
   * - Beside a configuration transfer, a status update or a pending ``COMMAND`` clear
     - Each goes on as it would without the write, so the order is free.

Telling the steppings apart
---------------------------

Read ``ID``.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Map
     - Level
   * - 0x46410100
     - 1.0
     - A stepping (``tangiero_fa``), B stepping (``tangiero_fa_b``) or 1.4 GHz grade (``tangiero_fa_fast``)
   * - 0x46410200
     - 2.0
     - C stepping (``tangiero_fa_c``)
   * - 0x46410201
     - 2.1
     - D stepping (``tangiero_fa_d``)

Maps 2.0 and 2.1 have ``COMMAND`` and map 1.0 does not. Software cannot tell the A stepping, the B stepping and the grade apart, because the B stepping is a timing revision of the A stepping with the same logic and the grade is the same RTL built for a faster clock. Take the part's grade and stepping from the chip's own identification. On the bus the C and D steppings differ only in ``ID`` and in the response to a write to a read-only register. Where a driver must detect the command without ``ID``, a write to 0x020 that gets the ERROR response marks map 1.0.

Bus behaviour
-------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at an edge. It has no wait states. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not used, so a burst is served as single transfers. Write data is taken from the data phase. Read data is valid in the data phase, and ``ahb_hrdata`` is 0 in every other cycle, in both cycles of an ERROR response too.

These transfers get a two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and change nothing:

- ``ahb_hsize`` other than 32 bits,
- an address with bits 1:0 not zero,
- an address of 0x020 or above in map 1.0, or of 0x024 or above in maps 2.0 and 2.1,
- in map 2.1, a write to a read-only register (``ID``, ``STATUS``, ``LOCK_COUNT`` or ``MISS_COUNT``).

In maps 1.0 and 2.0 a write to a read-only register is ignored with an OKAY response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read in the data-phase cycle of a write to the same register
     - The read returns the written value.
   * - A write while a configuration transfer is in flight
     - The write completes at once. The image is marked dirty and sent again when the transfer in flight ends, so the core ends with the last written values.
   * - Two or more writes while the core is in reset
     - All complete at once. The core receives one image with every written value after it leaves reset.
   * - A status read while the core is in reset
     - ``STATUS`` reads ``core_in_reset`` = 1 and every other field 0. ``LOCK_COUNT`` and ``MISS_COUNT`` read 0.
   * - A status read just after a core reset ends
     - ``core_in_reset`` clears within four ``hclk`` cycles, then the fields follow the core.
   * - A transfer in the first cycle after ``hresetn`` rises
     - Taken normally.
   * - A status read in the first cycle after ``hresetn`` rises
     - ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` are at most 60 ns behind the core, as at any other time. A loss of lock during the fabric reset shows in the state and the counters.
   * - A transfer while the fabric is in reset
     - Ignored, with ``ahb_hreadyout`` high and OKAY.
   * - A fabric reset that takes effect during an ERROR response
     - The response ends at that edge. ``ahb_hreadyout`` is high with OKAY from then until the release.
   * - A fabric reset during a configuration transfer
     - The core keeps the image it had or takes the complete snapshot in flight, never a mixture. The reset values are sent next.
   * - Two valid candidates in one word
     - Only the winner (lowest score, then lowest lane, then swap 0) is seen by the lock unit.
   * - A forced mapping change while locked
     - With the new image taking effect in the core at edge L, every word that leaves by edge L + 10 is delivered and none after it. Delivery restarts with the new mapping at a later sub-frame start. No output word mixes two mappings.
   * - A threshold or miss-limit change while locked
     - Takes effect for the words searched after the image lands. Lock is kept unless misses then reach the limit.
   * - A quadrant change seen while locked
     - Reported on the sideband. The remap keeps the quadrants of the lock.
   * - ``CONTROL.enable`` cleared while locked
     - Lock is lost. With the new image taking effect in the core at edge L, every word that leaves by edge L + 10 is delivered and none after it. ``sb_locked`` is sampled low from edge L + 3. A report that the lock unit decided before L is still sent, so one can be sampled up to edge L + 2.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Fabric domain
   * - ``rst_n`` falls
     - In reset from the third ``clk`` edge. Outputs low, lock lost, copy of the image back to reset values.
     - Keeps its registers. ``STATUS.core_in_reset`` reads 1 within four ``hclk`` cycles.
   * - ``rst_n`` rises
     - Accepts the word at the fifth ``clk`` edge. Hunts once the image has landed.
     - Sends the image again.
   * - ``hresetn`` falls
     - Keeps running, and keeps or loses lock as usual.
     - In reset from the third ``hclk`` edge. The RW registers return to reset values. ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` keep following the core.
   * - ``hresetn`` rises
     - Takes the reset-value image when it lands.
     - Takes the transfer at the first edge with ``hresetn`` high and sends the image.

Test
----

In scan shift, hold ``test_mode`` and ``scan_en`` high and clock both ``clk`` and ``hclk`` at up to 100 MHz. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. In functional operation tie both low.
