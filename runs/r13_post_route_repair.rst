Post-route repair and the first passing sign-off (r13)
======================================================

Run r12 left two kinds of miss that appear only after detailed routing: hold of up to 1.5 ps at six endpoints (scan hops and SRAM address pins) and slew of up to 158.6 ps on 19 scan-enable pins of lane 2. Run r13 adds a stage between detailed route and final (``make route_repair``, ``flow/post_route.tcl``) and reuses every earlier stage of r12 unchanged (RTL 5249862, flow of commit 12b4496).

The stage
---------

The stage extracts the routed wires and reads them into SS and FF, then runs ``repair_design`` and ``repair_timing -hold`` inside an incremental global route. Only the new and resized cells are legalized, every other instance being locked. The incremental global route gives the changed nets new guides.

Routing only the changed nets beside the kept wires was tried first on the r10 database. The router's first passes copy every kept wire into each worker, and that run went past 26 GB and was stopped. The stage therefore removes every signal wire and routes the whole block again from the guides, which took 15 minutes of detailed routing (23 minutes for the stage) and 13.7 GB.

Two faults were found on the way:

- The first r13 run extracted the parasitics before saving the database. Extraction drops the router's patches, and the sign-off then found 14,515 M2 minimum-area markers, 4,600 corner-spacing markers and 12 wires missing from the GDS. The stage now saves first.
- With a repair margin of 3 ps, the new route took 2.5 ps of hold back at FF (+0.5 ps left). The stage now repairs to 5 ps over the hold uncertainty.

.. code-block:: text

   9_route at SS: setup WNS 117.2 ps, hold WNS -1.2 ps
   9_route at FF: setup WNS 321.3 ps, hold WNS -1.5 ps
   9_route: 19 slew and 0 capacitance violations
   repair added 178 instances and resized 7
   detailed route: 0 violations
   9_repaired at SS: setup WNS 117.7 ps, hold WNS 5.9 ps
   9_repaired at FF: setup WNS 321.4 ps, hold WNS 3.9 ps
   9_repaired: 0 slew and 0 capacitance violations

The chain check of ``check_floorplan`` followed scan paths through buffers and inverters only, and the repair put HB delay cells behind 15 ``scan_in`` ports, so it reported chains of length 0. It now follows delay cells too, and it was seen to fail on a copy of the database with the delay cell after ``scan_in[0]`` cut from its load.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the level to GDS (every stage up to detailed route was unchanged and kept) and ran the whole sign-off in both modes at SS, TT and FF:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS tangiero_fa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_input/in_data[9]`` into a search slice's difference register (+117.7 ps). The worst hold path at FF runs from a lane 12 pair register into its SRAM's data input (+3.9 ps, an estimate that rests on the SRAM's typical hold time). From the sign-off's report (delay and time columns only, in ns):

.. code-block:: text

   Startpoint: gen_lane[12].u_lane_buffer/pair_data[10]$_DFF_P_
   Endpoint: gen_lane[12].u_lane_buffer/u_sram/u_macro
      0.0006    0.1827 ^ gen_lane[12].u_lane_buffer/pair_data[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0344    0.2171 ^ gen_lane[12].u_lane_buffer/pair_data[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0443    0.2614 ^ gen_lane[12].u_lane_buffer/hold15429/Y (HB4xp67_ASAP7_75t_R)
      0.0004    0.2817 v gen_lane[12].u_lane_buffer/u_sram/u_macro/wd_in[10] (fakeram7_128x64)
      0.0033    0.2260 ^ gen_lane[12].u_lane_buffer/u_sram/u_macro/clk (fakeram7_128x64)
      0.0050    0.2310   clock uncertainty
      0.0500    0.2779   library hold time
                0.0039   slack (MET)

The SRAM's 50 ps hold time comes from its typical view, the only one the kit has, so the SRAM's hold and setup figures are estimates. The DRC deck ran on a sample of 65 windows, as the command chooses, so the rest of the die was not checked by it in this run.

The own checks then ran on the same database: the targets (9 of 9 pass), the scan shift simulation (16 chains), and the four-state simulation on the RTL and on the synthesized netlist. The floorplan and scan check failed in that run on the delay cells described above, and passed when run again with the mended trace.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup slack, func SS / TT / FF
     - +117.2 / +265.9 / +303.7 ps
     - +117.7 / +266.0 / +303.0 ps
   * - Hold slack, func SS / TT / FF
     - -1.2 / +0.1 / -1.5 ps
     - +5.9 / +5.3 / +3.9 ps (the FF figure an estimate)
   * - Slew over 150 ps
     - 19 pins at SS
     - none (worst 132.9 ps)
   * - IR drop, VDD and VSS
     - 1.62%, 1.92%
     - 1.61%, 1.92%
   * - Clock insertion, skew at SS (own check)
     - 344.6, 72.1 ps
     - 344.3, 72.2 ps
   * - Hold buffer area (own check)
     - 4.55%
     - 4.69%
   * - Placed cells
     - 71,455
     - 71,633
   * - B-stepping count on the repaired database
     - 
     - 274 instances (0.36%: 253 added, 21 resized), none moved over 5 um
