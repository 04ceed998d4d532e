D stepping on the development build (r33)
==========================================

Run r33 built the D stepping (register map 2.1) on the development build as a metal-only ECO of the routed C database (DEF ``5cbf1c96``, the release 1.2 layout, rebuilt in run r32) and signed it off. ``make eco_d_gds`` took 312 s at 8 threads and gave DEF ``75a65a10``. A second build into another folder gave the same DEF byte for byte, and so did the stage rebuilt after the clean-up of commit 1191c49.

.. image:: r33_d_patch.png
   :width: 500px

The patch: the used spares in deep pink over the C cells, the new wiring by layer, and the wiring cut from C in black (``make eco_d``, ``eco/d_image.py``).

How the route came about
------------------------

The first routes of the changed nets, whole, on the development build, routed clean but failed the M1 comparison (``make check_m1``):

.. code-block:: text

   check_m1: break, only in base: M1 of via VIA12, net eco_c_net_24865, box ( 236016 73348 ) ( 236034 73370 ), not wholly inside a pin
   check_m1: break, only in eco: M1 of via VIA12, net eco_c_net_24865, box ( 236016 73204 ) ( 236034 73226 ), not wholly inside a pin
   CHECK m1_mask: equal 208624, allowed landings 39, breaks 8 (every M1 shape in both, V1 landings inside a pin aside) MISS

A VIA12 landing is 22 nm tall in M1, and a horizontal pin bar of ASAP7 is 18 nm, so a landing there reaches 2 nm beyond the pin. Nearly half of C's landings lie so, and a net routed again lands at other access points, which removes old landings and adds new ones. Keeping a base net's wiring and leaving the router to add its new pin did not work: the router took the kept wiring as complete and stopped (``DRT-0206 checkConnectivity error``). The route that was kept cuts each base net free of the pins that it lost and reaches each new pin by a branch of its own to the nearest existing input pin, with every other net held as special wiring. Two breaks remained, both new landings on horizontal bars of output pins (``spare_326_4235_aoi21/Y`` and ``u_regs/eco_c__762_/Y``), so the route puts V1 keep-outs over the parts of each pin to be reached that are too low for a whole landing. The spare inputs were chosen so that every tie landing removed lies inside its pin: two AOI21s serve as NAND2s and one as an inverter, with their third input left on the tie net, because its tie landing reaches beyond the pin.

The patch
---------

Seven spares, two pin moves (``u_regs/eco_c__763_/B`` to ``eco_d_error``, the D pin of ``u_regs/ahb_hrdata[0]`` to ``eco_d_hrdata0``) and 17 changed nets: the seven new nets, the seven tapped base nets, ``eco_c_net_25177`` and ``u_regs/_091_`` (which also lost a pin) and the tie nets of the three groups used (``spare_188_4341_low``, ``spare_264_4243_low``, ``spare_326_4235_low``), which lost 5, 3 and 4 inputs. The functions are in the specification (D stepping, Patch). No other net's wiring changed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - M2
     - 27.3 um
     - 1.9 um
   * - M3
     - 162.4 um
     - 13.0 um
   * - M4
     - 13.7 um
     - 
   * - V1
     - 27
     - 13
   * - V2
     - 103
     - 14
   * - V3
     - 30
     - 

The masks that changed are V1, M2, V2, M3, V3 and M4. ``make check_m1`` passed (``equal 208638, allowed landings 32, breaks 0``), and its fault case failed the check on the added M1 stub, as it must.

Tapped nets at SS, C and D databases with their own extraction (``build/eco_d/tapped_slew_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - C (ps)
     - D (ps)
   * - ``eco_c_net_24865``
     - AND2x2
     - 24.6
     - 50.1
   * - ``eco_c_net_24961``
     - INVx1
     - 36.5
     - 78.2
   * - ``eco_c_net_24974``
     - INVx2
     - 16.9
     - 43.3
   * - ``eco_c_net_25177``
     - NAND2x1
     - 44.7
     - 37.5
   * - ``eco_c_net_25183``
     - AO21x1
     - 50.6
     - 85.1
   * - ``net11505``
     - BUFx2
     - 49.0
     - 61.4
   * - ``u_regs/_091_``
     - AOI21x1
     - 28.5
     - 40.6

Sign-off
--------

The first ``signoff run signoff/tangiero_fa_d.toml`` passed 30 checks and failed ``record`` only, because ``runs/signoff.csv`` had no row for the level. The second run, with ``--record``, wrote that row:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tangiero_fa_d: 30 passed; not applicable: antenna, levels, faults, record
 ``equiv`` proved the final netlist against the synthesized D netlist, ``rtl`` against the D RTL, and ``frozen`` passed 15 of 15 items: base layers, clock tree, pins, pin order, outline and every shape on V4 to M9 as in C. Its ``frozen`` figures are 0 cells added, removed, resized or moved and 17 nets rerouted, the 17 changed nets. The two runs took 23 min 40 s and 25 min 18 s, at most 9.5 GB in one process.

.. list-table::
   :header-rows: 1

   * - Figure
     - C (r30)
     - D (r33)
   * - Setup at SS, worst
     - +32.3 ps
     - +32.3 ps (the same core-reset path)
   * - Hold at SS, TT, FF (10 ps uncertainty)
     - +6.0, +5.1, +4.0 ps
     - +6.0, +5.1, +4.0 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]`` setup at SS
     - +499.4, +489.8, +547.2 ps
     - +432.4, +410.1, +431.3 ps
   * - Same, hold at FF
     - +24.2, +34.9, +40.6 ps
     - +24.2, +34.9, +64.7 ps
   * - Insertion and skew of ``clk`` at SS (own check)
     - 341.6 ps, 67.4 ps
     - 341.6 ps, 67.4 ps
   * - Port-register spread of ``clk`` (own check)
     - 55.5 ps
     - 55.5 ps
   * - Cells added, removed, resized, moved
     - 1,089, 288, 0, 0 (against B)
     - 0, 0, 0, 0 (against C)

The AHB figures come from a timing of each database with its own extraction at SS and FF. The clock arrivals at the registers and SRAMs are those of C at SS, TT and FF to 0.1 ps (``scripts/clock_arrivals.tcl``).

Own scripts, all passing: the B constraints of each mode and the targets (``make eco_d_check``), floorplan and scan, scan shift through all 16 chains, four-state simulation on the D netlist, counter clear at saturation on the D RTL with its fault case, the M1 comparison with its fault case, and the spare check in its D mode with its fault case. The spare check gives the worst distance from a standard cell to an unused spare of each kind, a figure for the next change with no bar on D:

.. code-block:: text

   FIGURE reach_inv: worst 20.71 um (input11490) to the nearest unused inv, 71 unused of 72 (no bar)
   FIGURE reach_buf: worst 18.59 um (u_remap/dec_data\[441\]$_DFF_P_) to the nearest unused buf, 72 unused of 72 (no bar)
   FIGURE reach_nand2: worst 28.66 um (output12066) to the nearest unused nand2, 69 unused of 72 (no bar)
   FIGURE reach_nor2: worst 18.36 um (u_remap/dec_data\[438\]$_DFF_P_) to the nearest unused nor2, 72 unused of 72 (no bar)
   FIGURE reach_aoi21: worst 29.22 um (output12064) to the nearest unused aoi21, 69 unused of 72 (no bar)
   FIGURE reach_xor2: worst 18.07 um (u_input/in_data\[479\]$_DFF_P_) to the nearest unused xor2, 72 unused of 72 (no bar)
   FIGURE reach_dff: worst 17.83 um (u_remap/dec_data\[441\]$_DFF_P_) to the nearest unused dff, 72 unused of 72 (no bar)

Last, ``make signoff SIGNOFF_LEVELS=tangiero_fa_d`` on the development build, with every layout up to date, wrote the D views, ran the sign-off without ``--record`` and ran every own script of the level through make:

.. code-block:: text

   signoff: the own scripts of tangiero_fa_d passed
   SIGNOFF PASS tangiero_fa_d: 31 passed; not applicable: antenna, levels, faults
   signoff: tangiero_fa_d passed

Its ``record`` check held the figures to the row that the ``--record`` run wrote.

DRC windows
-----------

The drc check draws 65 of the die's 325 windows from the top's name and the seed, so D's default draw need not see the patch. ``scripts/drc_windows.py --changed build/eco_c/c_stepping.def build/eco_d/d_stepping.def build/eco_d/d_stepping.changed.txt`` lists the windows of a 25 x 13 grid that hold wiring of the 17 nets that differs between the two DEFs. ``make drc_draws DRC_LEVEL=tangiero_fa_d`` ran seeds 2 to 12, two draws side by side at 4 threads, besides the default draw of the sign-off, twelve draws in all. Every draw passed (3 of 3 items, no marker in a judged rule), and the markers of the default draw and seeds 2 and 3 are those of C's draws with the same seeds.

.. list-table::
   :header-rows: 1

   * - Window
     - x, y (um)
     - Changed shapes
     - Checked by
   * - (23, 7)
     - 223.1 to 232.8, 66.4 to 75.9
     - 56
     - none
   * - (23, 8)
     - 223.1 to 232.8, 75.9 to 85.4
     - 26
     - seeds 7, 10, 12
   * - (23, 9)
     - 223.1 to 232.8, 85.4 to 94.9
     - 49
     - seeds 2, 4, 7, 10
   * - (24, 5)
     - 232.8 to 242.5, 47.5 to 57.0
     - 47
     - none
   * - (24, 6)
     - 232.8 to 242.5, 57.0 to 66.4
     - 37
     - none
   * - (24, 7)
     - 232.8 to 242.5, 66.4 to 75.9
     - 84
     - none
   * - (24, 8)
     - 232.8 to 242.5, 75.9 to 85.4
     - 44
     - seeds 2, 3, 5, 10
   * - (24, 9)
     - 232.8 to 242.5, 85.4 to 94.9
     - 49
     - seed 7

.. code-block:: text

   drc_windows: 234 distinct windows of 325 over 12 draws
   drc_windows: 8 windows hold changed wiring, 4 checked, 4 left: (23, 7) (24, 5) (24, 6) (24, 7)

The four windows left hold few wires and were in none of the twelve draws, so the new wiring there has been checked only by the router's own rules in the route stage. On the way, the script's rule for placing a clip in its window was found wrong for sparse windows: it took the cell holding most of a clip's shape centres, which for a sparse window can be a neighbour, because the clip's halo then holds more shapes than the window. Seeds 7, 8 and 12 stopped on it, and one clip of seed 9 was counted in the wrong window. The script now takes, among that cell and its neighbours, the window that touches the most of the clip's shapes, and gives the same counts as before on C's default draw and seed 2. The counts of earlier records were made with the old rule. C's three draws recount to 142 windows with the new one, as in run r30. The draws of the A and B steppings and the grade are no longer on this machine and were not recounted.

Not done here: the release run of all five levels (release 1.3), which alone shows the released DEFs unchanged by the D commits in one clean ``make signoff``. The bench and the patch were checked on the D RTL and netlist only. The AHB figures above were not compared with the sign-off's own timing of those endpoints.
