Tangiero-FA integration notes
=============================

Tangiero-FA is delivered to the chip as one flat hard macro (``tangiero_fa``) in ASAP7, with sixteen ``fakeram7_128x64`` SRAMs inside and two clocks, ``clk`` for the core at 1.125 GHz and ``hclk`` for the AHB-Lite slave at 500 MHz. You place it as a block with its own clock trees and power grid, and you time it at the top from a Liberty model or, in a flat or hierarchical analysis, from its netlist, parasitics and constraints. The ports, registers and behaviour are described in the Tangiero-FA interface guide.

The block passed its sign-off in run r13 (RTL commit 5249862, flow commit 12b4496), in both modes at SS, TT and FF, and again in run r15, a clean ``make signoff`` from a fresh clone of commit 0f76816 that gave the same layout. In both runs the worst setup slack is +117.7 ps at SS and the worst hold slack +3.9 ps at FF. The hold figure is an estimate, because its path ends at an SRAM data pin whose hold time comes from the typical view (see Limitations). The B stepping passed its own sign-off in run r17, with the worst setup slack +111.6 ps at SS and the worst hold slack +2.9 ps at FF under its 10 ps of hold uncertainty. Release 1.0 is commit a88b073: in run r19, one clean ``make signoff`` with the release bars from a fresh clone of it, both levels passed their sign-off with the same figures, layouts and views as r15 and r17, and every own script passed.

A 1.4 GHz speed grade of the A stepping (level ``tangiero_fa_fast``) is built from the same RTL, with the same cycle counts, at a core clock of 714.3 ps. It serves a DSP whose clock rises with its symbol rate, so the line keeps the share of valid cycles that the specification gives at 1.125 GHz, 83%. At 1.4 GHz the block takes 716.8 Gb/s at one word a cycle. Delivery from the sub-frame in which the alignment word was first seen needs at least 75.5% valid cycles (Tangiero-FA specification, section Buffer and delivery), which at 1.4 GHz is a line of about 541 Gb/s. On a slower line the block delivers from the next sub-frame. A 1.4 GHz clock on a 480 Gb/s line gives 67% valid cycles and is therefore outside the grade. The grade is not part of release 1.0. It passed its sign-off in run r26, with the worst setup slack +10.1 ps at SS and the worst hold slack +2.3 ps at FF. Release 1.1 is commit de8650a: in run r27, one clean ``make signoff`` with the release bars from a fresh clone of it, all three levels passed their sign-off and every own script, the A and B steppings with the layouts and views of release 1.0 and the grade with those of r26.

The C stepping (level ``tangiero_fa_c``) is a functional ECO of the routed B database that adds ``COMMAND.clear_counts`` (register map 2.0) and spare cells. It passed its sign-off on the development build in run r30, with the worst setup slack +32.3 ps at SS and the worst hold slack +4.0 ps at FF under the B stepping's 10 ps of hold uncertainty. Release 1.2 is commit a403042: in run r31, one clean ``make signoff`` with the release bars from a fresh clone of it, all four levels passed their sign-off and every own script, the A and B steppings and the grade with the layouts and views of release 1.1 and the C stepping with those of r30.

The D stepping (level ``tangiero_fa_d``) is a metal-only revision of the routed C database that gives register map 2.1: ``ID`` reads 0x4641_0201 and a write to a read-only register gets the ERROR response. It changes only V1, M2, V2, M3, V3 and M4, with seven of the C stepping's spare gates, so its base layers and every layer from V4 up are the C stepping's. It passed every check of its sign-off but the record of its own figures on the development build in run r33, which then renewed that record, with the worst setup slack +32.3 ps at SS and the worst hold slack +4.0 ps at FF, the C stepping's. Release 1.3 is commit 42e0da2: in run r37, one clean ``make signoff`` with the release bars from a fresh clone of it, all five levels with the status acknowledge patch, and the B, C and D ECOs in their own configurations, passed their sign-off and every own script.

Every level carries the status acknowledge patch, a metal-only change of its routed layout that lets status snapshots cross while the fabric is in reset, so ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` follow the core through a fabric reset (register maps 1.0, 2.0 and 2.1 alike). It moves one input of one AND2 in ``u_cdc`` on V1 to M3 and changes no cell, pin, clock or scan path, and run r35 signed the patched layouts off. The databases delivered with the views are the patched ones, ``build/status_ack/LEVEL/status_ack.*``. The abstracts written from the patched layouts equal the committed ones byte for byte. The models differ from the committed ones, which were written from the layouts before the patch, in the last digits of 2,374 table values over the fifteen Liberty files, by at most 0.12% (run r37), and the sign-off's ``rebuilt`` check holds them within its 1%.

Views
-----

``make views`` writes every view of the A stepping into ``build/views/tangiero_fa``, from the A database after the status acknowledge patch (``build/status_ack/tangiero_fa/status_ack.*``), and ``views/`` holds the committed copies of its abstract and models.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``tangiero_fa.gds``
     - Layout, a copy of the GDS that the flow's ``gds`` stage streams
   * - ``tangiero_fa.lef``
     - Abstract with pins, whole-layer obstructions and the supply pins
   * - ``tangiero_fa_SS.lib``, ``tangiero_fa_TT.lib``, ``tangiero_fa_FF.lib``
     - Timing model for each corner, functional mode
   * - ``tangiero_fa.v``
     - Routed netlist without filler, tap and decap cells
   * - ``tangiero_fa_pg.v``
     - The same netlist with the ``VDD`` and ``VSS`` connections of every cell
   * - ``tangiero_fa.spef``
     - Routed parasitics, a copy of those that the final stage extracted
   * - ``tangiero_fa_func.sdc``, ``tangiero_fa_shift.sdc``
     - The block's constraints for each mode in one file
   * - ``readback.txt``
     - Pin counts and example arcs read back from the views

The B stepping's views are written the same way into ``build/views/tangiero_fa_b``, with ``tangiero_fa_b`` in place of ``tangiero_fa`` in every file name, from the B database after the status acknowledge patch (``build/status_ack/tangiero_fa_b/status_ack.*``), and ``views/`` holds its abstract and models beside the A stepping's.

The two revisions have the same ports, pins, outline, macros, supply pins and clock tree topology. Their abstracts differ only in the cell name, so you can swap one revision for the other without changing the top's floorplan or routing. They differ in these ways:

.. list-table::
   :header-rows: 1

   * - View
     - A stepping (``tangiero_fa``)
     - B stepping (``tangiero_fa_b``)
   * - Hold uncertainty in the SDC files
     - 5 ps
     - 10 ps
   * - Transition limit in the SDC files
     - 150 ps
     - 100 ps
   * - Netlist, SPEF, GDS
     - The routed A database
     - 1,123 more cells and 213 resized cells, seven of them clock gates, with the changed nets routed again
   * - Clock to ``sb_valid`` at 5 fF, SS / TT / FF
     - 416.7 / 321.4 / 270.8 ps
     - 414.3 / 319.5 / 269.1 ps
   * - ``rx_data[0]`` hold at SS / TT / FF
     - 117.1 / 119.7 / 123.8 ps
     - 114.7 / 117.7 / 122.1 ps

The figures of the two lower rows are the read-back of each model in ``readback.txt`` (run r17). Time the top once with each revision's models, because their arcs differ.

The C stepping's views are written the same way into ``build/views/tangiero_fa_c``, with ``tangiero_fa_c`` in every file name, from the C database after the status acknowledge patch (``build/status_ack/tangiero_fa_c/status_ack.*``), and ``views/`` holds its abstract and models beside the others. Its SDC files are the B stepping's: 10 ps hold uncertainty and a 100 ps transition limit. Its abstract is byte for byte the B stepping's but for the comment that names the level, because the ECO keeps the B outline, pins, SRAMs and grid (the sign-off's ``[frozen]`` check). Its netlist, SPEF and GDS are the B database with 513 cells added and 288 removed by the counter-clear patch and 72 groups of spare cells (576 cells, ``spare_*``, inputs tied, outputs open, held fixed), with the changed nets routed again. Its models differ from the B stepping's by small amounts on 1,143 of the 1,171 pins of the SS model, because the rerouted nets were extracted again; the read-back figures of the table above (clock to ``sb_valid``, ``rx_data[0]`` hold) are the B stepping's to 0.1 ps at each corner (run r30). Software tells the C stepping apart by its ``ID`` (see the interface guide, Telling the steppings apart).

The D stepping's views are written the same way into ``build/views/tangiero_fa_d`` from the D database after the status acknowledge patch (``build/status_ack/tangiero_fa_d/status_ack.*``), and ``views/`` holds its abstract and models. Its SDC files are the B stepping's. Its abstract is byte for byte the C stepping's but for the comment that names the level. Its netlist is the C netlist with seven spares reconnected and two pins moved, and its GDS differs from C's only in the wiring of the 17 changed nets. Its models differ from the C stepping's on 73 of the 1,171 pins of the SS model, all of them ``hclk``, ``hresetn`` and AHB-Lite pins, because the patch sits in the address-phase logic of ``u_regs``. The read-back figures of the table above are the C stepping's to 0.1 ps at each corner (run r33). Software tells the D stepping apart by bits 31:8 and 7:0 of its ``ID``.

The 1.4 GHz grade's views are written the same way into ``build/views/tangiero_fa_fast``, with ``tangiero_fa_fast`` in every file name, from the grade's own routed database after the status acknowledge patch (``build/status_ack/tangiero_fa_fast/status_ack.*``), and ``views/`` holds its abstract and models beside the steppings'. Its abstract is byte for byte the A stepping's but for the comment that names the level, because the grade keeps the A stepping's outline, pins, SRAM placement and grid. Everything inside the outline was built again from synthesis at 714.3 ps: placement, clock tree and routing are the grade's own, so its netlist, SPEF and GDS are not an edit of the A stepping's. The grade differs from the A stepping in these ways:

.. list-table::
   :header-rows: 1

   * - View
     - A stepping (``tangiero_fa``)
     - 1.4 GHz grade (``tangiero_fa_fast``)
   * - ``core_clk`` period in the SDC files (``func``)
     - 888.9 ps
     - 714.3 ps
   * - Bound of the crossings and of ``rst_n`` in the SDC files
     - 800 ps
     - 714.3 ps
   * - Port budgets in the SDC files
     - ``rx_*`` 355 ps, ``dec_*`` 400 ps, ``sb_*`` 445 ps, AHB 1.0 ns; 267 ps at ports without an interface budget
     - The same in ps; 215 ps at ports without an interface budget
   * - Netlist, SPEF, GDS
     - The routed A database, 71,633 cells (taps and fill aside, by the target check)
     - The grade's routed database, 70,579 cells (counted the same way, r26), with its own placement, clock tree and routing
   * - Clock to ``sb_valid`` at 5 fF, SS / TT / FF
     - 416.7 / 321.4 / 270.8 ps
     - 423.5 / 325.6 / 273.9 ps
   * - ``rx_data[0]`` hold at SS / TT / FF
     - 117.1 / 119.7 / 123.8 ps
     - 118.6 / 119.3 / 122.5 ps

The grade's figures are the read-back of its models in ``readback.txt`` (run r26). The input and output arcs keep the shape of the A stepping's, because the port budgets in ps are the same, and the grade's clock tree adds a few ps to the outputs. Time a top at 1.4 GHz with the grade's models only: the A stepping's models describe a block that was closed at 888.9 ps and do not show whether its inner paths meet 714.3 ps.

Building the views
------------------

``make views`` depends on each level's ``status_ack_gds_LEVEL`` target, so it brings the flows, the ECOs and the patches up to date first and then writes each level's views from ``build/status_ack/LEVEL/status_ack.odb``, ``status_ack.spef`` and ``status_ack.gds``. Those routed databases are the ones delivered with the views. ``make view_level VIEWS_LEVEL=tangiero_fa_fast LEVEL=tangiero_fa_fast`` writes the grade's views alone. Writing the views takes about five minutes for each level once the layouts are current. A view is written again only when the content or the path of its inputs has changed, and each step keeps its log beside the views.

You can take the views from another routed database by naming it, for example ``make views VIEWS_DB=path/10_final.odb VIEWS_SPEF=path/10_final.spef VIEWS_GDS=path/final.gds``. The flow is then left alone. A single view is built with ``make view_lef``, ``view_netlist``, ``view_liberty``, ``view_sdc``, ``view_spef`` or ``view_gds``.

Every step fails when one of its inputs or one of the views it writes is missing or empty. The last step reads the views back and fails on any of these:

- The abstract has a pin count other than the design's ports, or a supply pin off M9.
- A model has a pin count other than the abstract's.
- A small top that instantiates the model does not link against the abstract and the models, or the FF model's clock-to-output is not shorter than the SS model's.
- A mode's constraints raise a warning on the hand-off netlist (a name that matches nothing), or do not define ``core_clk`` and ``fabric_clk``.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The platform's extraction rules hold one corner, so the one SPEF serves all three corners. The SRAM has a single typical view, which is read at every corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 888.9 ps on ``clk`` (714.3 ps in the 1.4 GHz grade), ``fabric_clk`` 2 ns on ``hclk``
   * - ``shift``
     - 1
     - 1
     - Both 10 ns

Timing model
------------

Each corner's model is written by OpenSTA's ``write_timing_model`` in its own session, from the routed database, the routed parasitics and the functional constraints with propagated clocks. One corner is loaded in each session because a session with several corners gives the fast model the slow clock-to-output, which would hide hold misses at the top.

The model describes the block at its pins:

- For each output, the clock-to-output delay and transition from ``clk`` or ``hclk`` against the load (1.44 to 92.16 fF).
- For each input, its setup and hold to ``clk`` or ``hclk``.
- For ``rst_n``, a setup arc to ``clk`` and no hold arc, because the constraints give its release no removal check.
- For ``clk`` and ``hclk``, the shortest and longest path of the block's own clock tree.
- Pin capacitances, and ``VDD`` and ``VSS`` as plain pins.

The arcs start at the clock pins. The model is written with no driving cell on ``clk`` and ``hclk``, because ``write_timing_model`` adds a clock port's driving cell into every arc and your own clock driver would then be counted a second time. With the constraints' BUFx2 on ``clk``, the arcs were 15 ps longer at SS and 7 ps longer at FF.

Time the top with propagated clocks. With an ideal clock, OpenSTA takes the block's clock tree out of every arc, so the model then describes a block with an ideal tree.

The model leaves out the following:

- Paths inside the block. They are timed at block level.
- The on-chip variation derates and the clock uncertainty of the block's constraints. ``write_timing_model`` does not apply them, so you apply your own derates and uncertainty to the model as to any cell.
- Scan shift. ``test_mode`` and ``scan_en`` are held at 0 in the functional mode and have no arcs. Time shift with the netlist, the SPEF and the shift constraints.
- The outline. The model's ``area`` counts the cells only, so take the outline from the abstract's ``SIZE``.

Abstract, supplies and clocks
-----------------------------

The abstract obstructs M1 to M9 over the whole block, because M1 to M7 carry the block's signals and M8 and M9 its power grid. You cannot route over the block.

Signal pins sit on the die edge. They are on M5 on the north and south edges and on M4 on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``rx_valid``, ``rx_data``, with the sideband ``sb_*`` in the middle
   * - South
     - ``clk`` at the west corner, then ``dec_valid``, ``dec_sof``, ``dec_data``
   * - East
     - ``hclk``, ``hresetn``, the AHB-Lite ports
   * - West
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

``VDD`` and ``VSS`` are pins on M9, vertical stripes 1.6 um wide that repeat every 10.8 um over the height of the core. Below them, M8 joins the M5 and M6 straps, which reach the M1 and M2 rails and, through M5, the SRAMs' M4 supply pins. Connect your grid to the M9 stripes from Pad through V9.

``clk`` enters at the southwest corner, where a root buffer drives a trunk to the middle of the core and the balanced tree starts. Bring your clock to that corner. ``hclk`` enters on the east edge beside the AHB-Lite pins and drives the fabric domain's tree from there. The models' clock tree paths give each tree's insertion delay at each corner.

Clock insertion delay
---------------------

Balance your clocks against the block's insertion delay at its registers. The table gives the late arrival of ``clk`` at the clock pins of the 9,237 registers (9,238 in the C and D steppings, because the C patch adds one core register on an existing leaf), their mean and latest, at each corner, from the routed databases and parasitics of each level with the sign-off's derates and propagated clocks (``scripts/clock_arrivals.tcl``; run r28, which rebuilt the three released levels with release 1.1's DEFs byte for byte, run r30 for the C stepping and run r33 for the D stepping). The port budgets are measured from the mean of the early and late arrival, which is 15 to 24 ps under the late mean.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Mean (ps)
     - Latest (ps)
     - SRAM clock pins, mean and latest (ps)
   * - A stepping
     - SS
     - 311.2
     - 340.3
     - 334.6, 344.3
   * - 
     - TT
     - 247.3
     - 274.9
     - 267.4, 277.4
   * - 
     - FF
     - 214.3
     - 243.6
     - 232.5, 243.1
   * - B stepping
     - SS
     - 309.9
     - 334.8
     - 332.2, 341.6
   * - 
     - TT
     - 246.4
     - 272.8
     - 265.5, 275.2
   * - 
     - FF
     - 213.7
     - 241.7
     - 230.9, 241.2
   * - 1.4 GHz grade
     - SS
     - 327.0
     - 349.0
     - 311.7, 319.7
   * - 
     - TT
     - 257.5
     - 272.8
     - 247.2, 254.6
   * - 
     - FF
     - 221.5
     - 238.9
     - 213.6, 220.8
   * - C stepping
     - SS
     - 310.1
     - 334.8
     - 332.3, 341.6
   * - 
     - TT
     - 246.6
     - 272.8
     - 265.5, 275.2
   * - 
     - FF
     - 213.8
     - 241.6
     - 230.9, 241.2
   * - D stepping
     - SS
     - 310.1
     - 334.8
     - 332.3, 341.6
   * - 
     - TT
     - 246.6
     - 272.8
     - 265.5, 275.2
   * - 
     - FF
     - 213.8
     - 241.6
     - 230.9, 241.2

The grade's latest sink, 349.0 ps at SS (``u_crossbar/gen_lane[15].coarse_word[3]``), is 1.0 ps under the limit of 350 ps. In the A, B, C and D steppings the SRAM clock pins are the latest sinks at SS. ``hclk`` reaches the 160 fabric registers (162 in the C and D steppings) at a mean of about 113 ps at SS, 86 ps at TT and 73 ps at FF in every level, the latest 117 ps at SS (117.6 ps in the C and D steppings).

Power
-----

The sign-off measures power at TT in the functional mode on the bench's workload run (1,363.7 ns with ``clk`` at 888.9 ps and ``hclk`` at 2 ns; 1,101.7 ns with ``clk`` at 714.3 ps for the 1.4 GHz grade), from the routed netlist and parasitics and the simulated activity of every pin. The simulation has no cell delays, so glitch power is not counted. Run r19 gave the figures of the two steppings and run r26 those of the grade:

.. list-table::
   :header-rows: 1

   * - Part
     - A stepping
     - B stepping
     - 1.4 GHz grade
   * - Total
     - 131.0 mW
     - 131.2 mW
     - 162.5 mW
   * - SRAMs, sixteen ``fakeram7_128x64`` (an estimate)
     - 74.9 mW
     - 74.9 mW
     - 92.7 mW
   * - Clock (cells whose output carries a clock)
     - 17.8 mW
     - 17.8 mW
     - 22.4 mW
   * - Sequential (registers)
     - 16.2 mW
     - 16.2 mW
     - 20.2 mW
   * - Combinational (all other cells)
     - 22.1 mW
     - 22.3 mW
     - 27.2 mW
   * - Internal, switching and leakage, before the SRAM addition below
     - 83.6, 21.2 and 2.2 mW
     - 83.7, 21.3 and 2.2 mW
     - 104.1, 26.2 and 2.2 mW

The SRAM figure is an estimate, because ``fakeram7_128x64`` has a typical Liberty view only. Each SRAM is counted with about 4.68 mW. Its Liberty view gives 3.18 mW of that at the workload's activity, nearly all of it internal power and 0.13 mW leakage. The other 1.5 mW is the specification's figure per SRAM, which the locked limits set as ``macro_mw`` in their ``[power]`` table and which the sign-off adds to every instance of the macro. Over the sixteen SRAMs this makes 50.9 mW from Liberty and 24.0 mW added. The internal, switching and leakage figures are summed before the addition, so they come to 107.0 mW (107.2 mW for the B stepping) and not to the total. Of the 2.2 mW of leakage, 2.06 mW is the SRAMs'.

In the 1.4 GHz grade each SRAM is counted with about 5.80 mW: 3.92 mW from its Liberty view at the workload's activity at 1.4 GHz, and the 1.87 mW that the grade's limits add (the specification's 1.5 mW scaled with the clock). Over the sixteen SRAMs this makes 62.8 mW from Liberty and 29.9 mW added. The dynamic power of the rest rises with the clock, by about 25%, as the ratio of the periods gives.

The static IR-drop check takes the power of each instance from the same count. The grid was therefore checked with the whole 131 mW, about 4.68 mW per SRAM, and not with 1.5 mW per SRAM alone. A smaller load cannot raise the drop, so this check also covers the specification's case of 1.5 mW per SRAM. The grade's grid, which is the A stepping's, was checked the same way with its 162.5 mW, about 5.80 mW per SRAM, which covers the grade's 1.87 mW per SRAM. With each supply held at its 22 pin shapes on M9, runs r19 and r26 gave these worst drops against the limit of 3%:

.. list-table::
   :header-rows: 1

   * - Rail
     - A stepping
     - B stepping
     - 1.4 GHz grade
   * - ``VDD``
     - 1.61% (11.3 mV)
     - 1.59% (11.1 mV)
     - 2.38% (16.7 mV)
   * - ``VSS``
     - 1.92% (13.4 mV)
     - 1.92% (13.5 mV)
     - 2.35% (16.5 mV)

Scan test
---------

The sixteen chains shift at 10 ns (``scan_in[15:0]`` to ``scan_out[15:0]``, 15 core chains of 615 or 616 flops and one fabric chain of 160) with ``test_mode`` and ``scan_en`` high and both ``rst_n`` and ``hresetn`` held high. Each chain inverts at every flop, because the scan flop has only a QN output, and the scan shift simulation gives the number of inversions of each chain.

Both sign-off modes hold ``scan_en`` constant, so its network to the 9,507 SE pins of the scan flops and clock gates is timed only by the project's target check. In run r15 the last SE pin (a register file flop at the east edge) settles 946.2 ps at SS after ``scan_en`` changes at the port. Allow at least that long, rounded up to one 10 ns shift period, between the last shift edge and the capture clock, and again between capture and the first shift edge.

Constraints and parasitics
--------------------------

Each mode's SDC is written by ``write_sdc`` after the mode's constraints have been read on the routed database with propagated clocks. Port delays are given against a register clock pin near the mean clock arrival (``-reference_pin``), so the SDC applies only where the block's netlist is present, in a flat or hierarchical analysis. It does not apply to the timing model. The SDC keeps the block's boundary conditions (a BUFx2 driving every input, 5 fF on every output). In a top-level analysis, your own cells and wires take their place.

The SPEF is copied from the final stage, which extracted the routed layout with the platform's extraction rules. It is not extracted again.

Limitations
-----------

The SRAM is ``fakeram7_128x64``, which has an abstract and a typical timing view only. The block's sign-off derates it by 10% and reads the same view at every corner, so any figure that rests on an SRAM path is an estimate. The SRAM has no layout either, so it is an empty cell in the GDS, and DRC and LVS of the block cannot be complete until a real macro replaces it. In run r13 the sign-off's DRC deck ran on 65 of the die's 325 windows, and its LVS traced the metal to the cells' pins without extracting devices, because the kit has no LVS deck. Two more draws on the r17 GDS of each level brought the windows checked to 141 of 325 on the A stepping and 142 on the B stepping, all without a marker in a judged rule (``runs/r17_drc_draws.rst``). The other windows have not been checked. On the D stepping, twelve draws on the r33 GDS checked 234 windows, but 4 of the 8 windows that hold its changed wiring, at x 223 to 242 um and y 47 to 76 um, were in none of them (``runs/r33_d_stepping_signoff.rst``).

The worst hold slack at FF is small: +3.9 ps on the A stepping (at an SRAM data pin), +2.9 ps on the B stepping under its 10 ps of uncertainty (a scan path between two crossbar flops) and +2.3 ps on the 1.4 GHz grade (a scan path between a lane buffer register and a crossbar register). All three figures come from the block timed alone, with the SDC's boundary conditions. A flat or hierarchical analysis at the top drives ``clk`` and ``hclk`` from your clock trees with other slews, and no such analysis of the block inside a top has been run here, so how far the block's inner hold figures move there is not known. Check hold inside the block at FF in that analysis.
