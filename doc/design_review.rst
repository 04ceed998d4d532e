Design review
=============

The plan was reviewed before design work by reading it against the requirements, for faults in ordinary operation, at limits, at errors and mode changes, and against the budgets. A second reading of the plan gave four more cases (DR-15 to DR-18). Reading the plan against the 1.4 GHz speed grade (level ``tangiero_fa_fast``) gave five more (DR-19 to DR-23), reading it against the C stepping (level ``tangiero_fa_c``) five more (DR-24 to DR-28), and reading it against the D stepping (level ``tangiero_fa_d``) five more (DR-29 to DR-33). Reading the fabric reset against the status crossing gave one more (DR-34), after the steppings were released. Each row gives the failing case, its severity, the fix taken into the specification and the test or run that covers it. A test named here is a run of the top-level testbench (``+test=NAME``). A row whose cover does not exist yet says so.

Run r13 (RTL commit 5249862, flow commit 12b4496) is the first whole sign-off run, and it covers every row from DR-1 to DR-18. Run r15, a clean ``make signoff`` from a fresh clone of commit 0f76816, gave the same layout and passed every check again, so each r13 figure below holds for r15 as well. Every testbench run named in those rows passed in both on the RTL and on the synthesized and final netlists. Rows DR-19 to DR-23 are covered by run r26, the grade's third build, whose sign-off passed with every own script (``runs/r26_fast_signed_off.rst``), and again by the release run r27, which gave the same DEF and figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Write staging gated while nothing is delivered. During hunt, words a to a + 117 never reach the SRAMs, so the first delivered sub-frame is stale.
     - high
     - The write side runs from the end of reset, gated by word arrival only. Read capture, crossbar and remap open from the lock decision. ``dec_valid`` and ``dec_sof`` are never gated.
     - ``lanes``: the first delivered word is the alignment word of sub-frame a at every k. In run r13 the final netlist was proved equal to the synthesized netlist and to the RTL, with ``scan_en`` and ``test_mode`` at 0.
   * - DR-2
     - One 64-bit capture per lane with reads on odd cycles only. At k = 11 with five valid cycles in six, the two lane groups need new pairs on opposite parities and one misses a word.
     - medium
     - Three-word capture per lane and a read address from a tap of the valid delay line ahead of first use.
     - ``patterns`` (five in six, random 80%, two in three, one in three) and ``lanes`` (all k).
   * - DR-3
     - Output word timed from word a + j + 1, so its latency varies with gaps and exceeds 190 after a 10-cycle gap.
     - medium
     - Output word j leaves exactly D = 180 cycles after word a + j entered, and output valid is input valid delayed by D.
     - Figure ``output_latency_cycles`` in every run that prints it, with gaps at k = 0, 8 and 15. Run r13 gave 180 cycles with a spread of 0.
   * - DR-4
     - The first AHB transfer after ``hresetn`` rises is taken while a reset synchronizer still holds the fabric logic in reset, so the write is lost.
     - high
     - ``hresetn`` releases the fabric domain at once. Its assertion goes through a two-flop synchronizer (DR-16).
     - ``ahb``: write and read-back at the first edge with ``hresetn`` high.
   * - DR-5
     - A core reset alone returns the core to default thresholds while AHB reads back the programmed ones. Two writes during a core reset stall the bus or tear the image. Status during a core reset shows a stale lock.
     - high
     - The whole image is sent as one snapshot and sent again whenever either domain leaves reset. The lock unit hunts only once it lands. AHB never waits. Status reports core in reset.
     - ``resets``: programmed configuration, two writes during the reset, status reads during and after. The crossing check of run r13 found all 93 crossings of the functional mode under a listed scheme, the 23 configuration and 63 status bits among them as snapshots qualified by a synchronized request. The check covers structure only.
   * - DR-6
     - A long gap after the first word of a pair while locked leaves lanes below k reading data 256 words old.
     - medium
     - A gap of more than G = 64 cycles while locked ends lock, and G is derived in the specification from D, the read lead and the write delay.
     - ``lanes``: gaps of G and G + 1 after the first and the second word of a pair. ``patterns``: a gap of G + 1 before the first delivered sub-frame.
   * - DR-7
     - Two rows of eight SRAMs with a 10 um channel each need more width than the 48% rule gives.
     - high
     - Facing R0 and MY pairs around a shared channel. The floorplan script stops if the core is narrower than the rows.
     - The floorplan check of facing pairs, channels and halos, first passed in run r5. In run r13 the sign-off's macro check passed (inside the die, on grid, no overlap, supplies connected), and the block routed with no global-route overflow and no router violation.
   * - DR-8
     - Eight scan chains of about 1,000 flops do not hold the flops of the plan.
     - medium
     - Sixteen chains of at most about 800 flops, confirmed from the first synthesis.
     - Flop count in the synthesis record (9,395 scan flops). The flow stitches 15 core chains of 615 or 616 flops and one fabric chain of 160. The scan shift simulation of run r13 flushed all 16 chains and carried a pattern through each at its traced length.
   * - DR-9
     - Closed at the A-stepping margins alone, the B stepping needs more added instances than its 3% budget.
     - medium
     - The base is repaired with a hold margin and slew target between the A and B figures, set from a count on the first routed database.
     - Run r13: on the repaired database the B figures would add or resize 274 instances (253 added and 21 resized, 0.36%), and none would move more than 5 um. The base is repaired with a hold margin of 3 ps after the clock tree and 5 ps after routing, and a 120 ps slew target. The B sign-off itself is still open: no ECO run has met the B figures yet.
   * - DR-10
     - The SRAM's 218 ps clock to output is a typical figure. About 310 ps is likely at SS.
     - low
     - Budgets mark it as an estimate, the SRAM view gets a 10% derate, and the capture flops sit beside the macro pins.
     - Sign-off of run r13, with the 10% derate: paths from the SRAM outputs meet setup at SS by +505.0 ps or more, well above the 70 ps that a 310 ps read would add. The figure is an estimate.
   * - DR-11
     - The clock trunk from the corner costs about 120 to 150 ps at SS before any branching.
     - low
     - The tree uses LVT or SLVT buffers and the clock gates stand beside their registers.
     - The project's target check of run r13: a latest arrival of 344.3 ps at SS against 350 ps, and 72.2 ps of skew against 80 ps.
   * - DR-12
     - Quadrants named by physical channel de-rotate a swapped stream on the wrong polarization.
     - low
     - Quadrants are named by sequence (``sb_quad_x`` belongs to the polarization that carries AX).
     - ``sweep``: every swap and quadrant pair.
   * - DR-13
     - Without a valid bit and the word index in the search pipeline, idle cycles give results and word a cannot be named for k of 9 or more.
     - low
     - The search pipeline carries both, and the result names word a.
     - ``lanes`` and ``patterns`` at k = 9 to 15 with idle cycles, and ``sweep``.
   * - DR-14
     - A mapping change must travel with its word, and a miss limit lowered below the running count must still end lock.
     - low
     - A mapping change ends delivery and restarts it at a sub-frame start. Lock ends when the run of misses reaches the limit.
     - ``config``: forced mapping changes while locked. ``errors``: a miss limit lowered below the running count.
   * - DR-15
     - After a quadrant slip while locked, either both the aligner and carrier recovery correct the quadrant, or neither does.
     - high
     - While locked, the expected word counts as found in any quadrant and is reported with the quadrants seen. The remap keeps the quadrants of the lock, and carrier recovery alone corrects later changes.
     - ``slips``: quadrant slips on both sequences while locked.
   * - DR-16
     - The asynchronous assertion of the reset synchronizer reaches the data inputs of synchronously reset flops, so on one edge some flops reset and others do not, ``dec_valid`` and ``sb_valid`` included. The fabric domain has the same fault.
     - high
     - Two plain flops follow the core reset synchronizer. The fabric domain is reset only while ``hresetn`` and its two-flop synchronized copy are both low, so the release stays immediate.
     - ``resets`` and ``ahb``: reset edges counted in cycles at the ports. The four-state reset simulation finds no control output unknown after either reset, on the RTL and on the synthesized netlist in run r13.
   * - DR-17
     - A fabric reset during a configuration transfer returns the image to its reset values while the core may be copying it, so the core takes a mixture.
     - high
     - The snapshot register has no reset and changes only while request and the synchronized acknowledge are low and acknowledge has been low for three edges since request fell. Only the registers and request are reset.
     - ``ahb``: fabric reset during a configuration transfer. The crossing check of run r13 found the configuration image crossing only as a snapshot qualified by the synchronized request.
   * - DR-18
     - A forced rotation increase at full rate needs two SRAM reads in one read slot, so eight lanes of one output word carry wrong data.
     - medium
     - Any change of the applied mapping ends delivery at the next word not yet read, and delivery restarts with the new mapping at a later sub-frame start.
     - ``config``: forced lane changes from 0 to 8 while locked at full rate.
   * - DR-19
     - The speed grade serves a DSP whose clock rises with its symbol rate. Delivery from sub-frame a needs the 117 valid words after word a within 155 cycles, which is 75.5% valid cycles. A 1.4 GHz clock on a 480 Gb/s line gives 67% valid cycles, lock is sampled near T_a + 184, and delivery starts at a + 58.
     - medium
     - The specification states the line of the grade (83% of the cycles, about 595 Gb/s at 716.8 Gb/s) and the least line that keeps the start rule (541 Gb/s). A slower line on a 1.4 GHz clock is outside the grade.
     - ``workload`` (full rate) and ``patterns`` (five in six, random 80%, T_e2 - T_a of 155 and 156 cycles) at the period of the grade, and the start rule in the specification (1.4 GHz speed grade). Run r26: all 16 bench runs passed at 714.3 ps, with 716.8 Gb/s at one word a cycle.
   * - DR-20
     - The bounds on the crossings and on ``rst_n``, 800 ps in the A stepping, were justified as within one core period, which 800 ps is not at 714.3 ps. The crossing argument counts edges at 888.9 ps, and at 714.3 ps the status count of nine quiet ``clk`` edges (load at C10) is too short for a late acknowledge when the count starts at the edge after the one that dropped request.
     - low
     - A bound of 714.3 ps in the grade, with the bound a value of the mode (800 ps for the released levels). The crossing argument is derived again at 714.3 ps, and every step holds for the core reset of at least six edges that the specification allows. The RTL is unchanged.
     - The sign-off of the grade (``sdc`` and ``constrained`` checks), the crossing argument in the specification (1.4 GHz speed grade), and ``resets`` (the shortest core reset while locked among them) and ``config`` at the period of the grade. Run r26: ``sdc``, ``constrained`` and ``crossings`` passed with every bound at 714.3 ps, and ``resets`` and ``config`` passed at 714.3 ps on the RTL and on both netlists.
   * - DR-21
     - The size ceiling of 1.5 times the planned 100,000 cells lets a synthesis at the shorter period grow far past the 61,247 cells of the A stepping without a failing check.
     - low
     - The ceiling is not changed. The run record of the grade gives its synthesized cells and area against the 61,247 cells and 7,824 um2 of the A stepping.
     - The run records of the grade. Runs r20 and r26: synthesis at 714.3 ps gave 61,247 cells and 7,823.9 um2, the A stepping's netlist.
   * - DR-22
     - The sign-off holds every port register within 35.7 ps of the mean clock arrival at 714.3 ps, against 44.4 ps at 888.9 ps. The tree of the A stepping clocked them from -33.5 to +25.8 ps (run r15), 2.2 ps inside the window of the grade, and the tree is built again for the grade.
     - medium
     - The specification states the window as a clock budget of the 1,038 port registers, within 35.7 ps of the mean arrival at SS, TT and FF.
     - The sign-off of the grade, ``clocks`` check at every corner. Run r20 failed it (46.7 ps at SS); run r26 passed it, with the worst port register 12.8, 14.4 and 16.2 ps from the mean at SS, TT and FF.
   * - DR-23
     - The floorplan check holds the utilization to 48 +- 0.5%. The A netlist fills 47.97%, so a synthesis that grows by more than about 150 um2 fails CI, although the grade inherits the outline and does not derive it from its netlist.
     - low
     - The floorplan check of the grade reports the utilization in the inherited outline instead of holding it.
     - The floorplan check of the grade. Run r26: 47.97% reported in the inherited outline, and the outline, pins, SRAM placement and grid equal to the A stepping's.
   * - DR-24
     - The C function was to be selected by a define inside the released RTL files. Those files build the A, B and grade levels, which an ECO must leave as released, and inserted lines shift the source positions that Yosys keeps in internal names, so byte-identical DEFs were not assured.
     - high
     - The RTL, testbench and model are locked as released. The C change is ``eco/c_stepping_rtl.patch`` and ``eco/c_stepping_bench.patch``, which make applies to copies under ``build/c``, and the C design file lists the copies.
     - The ``lock`` check at every level. Run r28 rebuilt the A stepping, the B stepping and the grade on this machine after the patches were written, with final DEFs byte for byte those of release 1.1. The C level's ``design`` and ``bench`` checks ran on the patched copies.
   * - DR-25
     - The clear bit was to be dropped when the image that carries it is acknowledged. A second clear written after the core took the first, but before the fabric saw the acknowledge, finds the bit already set and is dropped with it, so events after the write stay counted.
     - medium
     - The pending bit is dropped when it is copied into the snapshot, and a write in the same cycle wins.
     - ``slips``: a second clear written at each offset from 1 to 8 ``hclk`` cycles after the first, which hit every edge from the first clear's landing to its acknowledge, with a miss between the two landings each time; the counters afterwards equal the model's. A clear written at the snapshot edge is carried by the next transfer.
   * - DR-26
     - New registers stitched into the nearest chain can join a core chain from the fabric domain, where the hop between asynchronous clocks is untimed and hold is never repaired, and each inserted SDFHx1 inverts the rest of its chain.
     - medium
     - Each new register takes the clock leaf, scan enable and chain position of the register holding bit 22 of its own bus, so it stays in its domain, and the ECO stops if either side of the new hop is a synchronizer's first stage. The scan shift simulation works out each chain's polarity from the database.
     - The scan shift simulation on the C database of run r30: all 16 chains flush and carry their patterns, with 615 to 617 inversions on the core chains and 162 on the fabric chain. The sign-off's ``crossings`` check passed on the same database (run r30); in shift mode it notes that it only shifts scan chains and was not searched, so the chain hops rest on the scan shift simulation.
   * - DR-27
     - "Only the patch's nets and the spares' tie nets are routed again" cannot be met, because the router also reroutes untouched nets at a pin-access stop and moves neighbouring nets.
     - medium
     - The target is dropped. Routing is incremental on the B wires, and the run record gives the nets rerouted.
     - The C run record. Run r30 routed 2,663 nets by the ECO's own count (764 changed nets, the nets of 1,119 base cells beside new ones and one net added at a pin-access stop), and the sign-off's ``frozen`` figures give 1,089 cells added (576 of them spares), 288 removed, 0 resized, 0 moved and 2,620 nets rerouted.
   * - DR-28
     - The clear as ``CONTROL`` bit 1: the slave takes 32-bit writes only, so a driver that writes 0x0000_0002 also clears ``enable``, which drops lock and stops delivery.
     - low
     - A write-only ``COMMAND`` register at 0x020, bit 0 ``clear_counts``, reading 0. Addresses of 0x024 and above get the ERROR response.
     - ``slips``: a clear while locked keeps ``sb_locked`` high and delivery running, checked every cycle. ``ahb``: reads of 0x020 return 0 with OKAY, and ERROR at 0x024 and above. The A bench's ERROR case at 0x020 still passes on the A RTL.
   * - DR-29
     - M1 was to be a frozen layer of the sign-off. The frozen check records each via on every layer that it spans, so the first V1 via on a spare's open output is reported as new on M1, although it lands inside the cell's M1 pin and leaves the M1 mask as it was. Excepting the changed nets would also excuse them on V4 and above.
     - high
     - The sign-off's ``[frozen]`` table keeps the base layers, clock tree, pins, pin order and outline, and every shape on V4 to M9, with no exception. M1 is held by ``make check_m1``: every M1 shape of D is in C and back, apart from V1 landings wholly inside a pin.
     - Run r33: ``frozen`` passed (15 of 15 items), ``make check_m1`` passed with 208,638 M1 shapes equal and 32 landings inside pins, and ``make check_m1_fault`` failed the check on an M1 stub outside any pin, as it must. The route keeps every C landing that still serves a pin, and V1 keep-outs hold new landings off pin bars too low for them.
   * - DR-30
     - Every net other than the changed ones was to keep its wiring. A spare output whose access points lie under a neighbour's M2 wire cannot then be reached, as the C route stopped on DRT-1231.
     - high
     - The hold is by mask, not by net: other nets' wiring on M2 to M4 may move beside the changed pins, keeping V4 and everything above, and the record lists every net whose wiring changed.
     - Run r33: no other net needed to move. Every net but the 17 changed ones was held as special wiring in the route, which routed the new nets and branches with no violation and no pin-access stop, and the sign-off's ``frozen`` figures give 0 cells added, removed, resized or moved. The record lists the 17 nets.
   * - DR-31
     - A base net that gains a spare 20 um away takes about 4 fF more, and an x1 driver's transition at SS rises about 55 ps, while nothing may be resized or buffered.
     - medium
     - Taps are chosen from the C database's SS transitions, on nets with room for the branch, joined at the nearest existing input pin, and a far spare is reached through a spare buffer beside the tap. The record gives each tapped net's SS transition before and after.
     - Run r33: the seven tapped nets rise from 16.9 to 50.6 ps in C to at most 85.1 ps in D at SS (``eco_c_net_25183``, AO21x1, two loads), no spare buffer was needed, and the sign-off's ``electrical`` check passed at every corner.
   * - DR-32
     - The plan said that a map 2.0 driver runs unchanged. The interface guide told software to compare the whole ``ID``, so a driver that does reads 0x4641_0201, matches neither 0x4641_0200 nor 0x4641_0100, and stops or falls back to map 1.0.
     - medium
     - ``ID`` has fields from map 2.1 on (bits 31:16 the block, 15:8 the map, 7:0 its revision, compared as bits 31:8), and the claim is narrowed to drivers that never write a read-only word and find ``COMMAND`` by bits 31:8 or by probing 0x020.
     - The interface guide (Register map 2.1, Telling the steppings apart). ``ahb``: ``ID`` reads 0x4641_0201 on the D RTL, and the C bench still reads 0x4641_0200 on the C RTL. The counter-clear saturation bench accepts map 2 by bits 31:8 and passes on both.
   * - DR-33
     - The drc check draws its windows from the top's name and the seed, so D's default draw is nearly C's and need not contain the patch.
     - low
     - The record lists the windows that hold changed wiring or cut stubs, and draws with further seeds run until each has been checked, at most twelve, any window left listed.
     - Run r33: ``scripts/drc_windows.py --changed`` lists 8 windows with changed wiring or cuts. Twelve draws (the default and seeds 2 to 12) passed with no marker in a judged rule and checked 234 of the 325 windows, among them 4 of the 8. Windows (23, 7), (24, 5), (24, 6) and (24, 7), at x 223 to 242 um and y 47 to 76 um, were in no draw and stay unchecked.
   * - DR-34
     - The plan said that a fabric reset returns every register to its reset value and that a status read is at most 60 ns behind the core. The fabric reset cleared the status acknowledge, so no snapshot crossed while the fabric was in reset, and the first reads after a release showed the core as it was before the reset (277 ns behind after a loss of lock during a reset held 120 ns past it).
     - medium
     - The fabric reset leaves the status acknowledge alone, so ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` keep following the core through a fabric reset, and only the RW registers return to their reset values (Fabric reset, Status acknowledge patch). Every level takes the change as a metal-only patch of its routed layout.
     - ``resets``: after its core and fabric resets, a fabric reset held while the core loses lock, gains lock and misses a sub-frame, and reads of all three registers from the first cycle after each release, each within 60 ns of the core. It fails on the released RTL of every register map and passes on the patched RTL. Run r35 signs off the patched layouts.
