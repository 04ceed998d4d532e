B-stepping ECO and sign-off on a rebuilt base (r17)
===================================================

Run r17 rebuilt the A stepping from synthesis to GDS in a new ``build/`` at commit 354bbf0, ran the ECO stage (``make eco``, three passes) on it, wrote both levels' views and signed off both levels with the sign-off command 1.6d. The base gave the same figures as r13 to r15 (setup +117.7 ps at SS, hold +3.9 ps at FF in the final stage's report). The B views that this run wrote are the ones committed in ecfe124.

Method
------

The ECO made three passes on the routed A database. The slew pass upsized drivers and buffered the nets that upsizing left over 95 ps, the hold pass repaired hold with HB delay cells to 5 ps over the 10 ps uncertainty, and the trim pass mended the endpoints that the hold pass's new wires had taken below 2 ps. Each pass legalized only its own cells, with every other instance locked, and routed only the nets whose pins changed or moved, beside the kept wires.

In the slew pass the router stopped twice in its first passes on a pin without an access point (DRT-1231), each time on a net that the ECO had not touched (``gen_lane[10].u_lane_buffer/previous_high[12]/SE`` and ``gen_lane[5].u_lane_buffer/select[0]/D``). Each stop cost about six minutes. The third attempt, with both nets added, ended clean, and the later passes added the two nets from the start. The route of the whole block from its guides was not needed.

.. code-block:: text

   slew_input at SS: setup WNS 117.7 ps, hold WNS 0.9 ps
   slew_input at FF: setup WNS 321.4 ps, hold WNS -1.1 ps
   eco: 1313 nets rerouted, 0 router violations left
   b_stepping_hold at FF: setup WNS 323.7 ps, hold WNS -0.6 ps
   eco: 1257 nets rerouted, 0 router violations left
   eco: 1123 instances added and 213 resized since the base, 1.75% of 76557, largest move 3.19 um
   b_stepping at SS: setup WNS 111.6 ps, hold WNS 6.4 ps
   b_stepping at FF: setup WNS 323.7 ps, hold WNS 2.9 ps
   b_stepping: 0 slew and 0 capacitance violations
   eco: 9 nets rerouted, 0 router violations left
   eco: done in 3774 s

The stage took 63 min on 8 threads and at most 12.2 GB.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 327 s
   PASS  slack        39 of 39 items passed, 328 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tangiero_fa_b: 30 passed; not applicable: antenna, levels, faults, record

The run was given ``--record``, so it wrote the B stepping's rows in ``runs/signoff.csv`` and compared none. The ``[frozen]`` table reported 0 changes of logic, pins, pin order, outline and clock tree, with the seven upsized clock gates under its one exception. The worst transition is 99.7 ps at SS (``gen_lane[5].u_lane_buffer/_698_/A``). The A sign-off on the same build, with the same command version, passed as well, with and without ``--release`` (30 checks, rebuilt 4 of 4, record 20 of 20).

The project's own checks on the B database all passed:

.. code-block:: text

   CHECK macros_fixed: 0 of 16 macros changed (no macro moved, turned, added or removed) PASS
   CHECK clock_tree_cells: 0 added, 0 removed, 7 clock cells resized, of 11264 cells reached from clk, hclk (...) PASS
   CHECK largest_move: 3.19 um (at most 5.0 um) PASS
   CHECK changed_share: 1.75% (1123 added, 213 resized, of 76557) (at most 3.0% of the base's instances) PASS
   CHECK hold_uncertainty/func: least 10.0000 ps on 2 clocks (at least 10.0 ps on every clock) PASS
   CHECK max_transition/func: 100.0000 ps (at most 100.0 ps on the design) PASS
   CHECK clock_insertion_core_clk: 341.6 ps latest, 310.0 ps mean, over 9253 pins (at most 350.0 ps) PASS
   CHECK clock_skew_core_clk: 67.7 ps (at most 80.0 ps) PASS
   CHECK port_register_skew_core_clk: 55.7 ps spread, -31.3 to +24.4 ps about the mean of 310.0 ps, 1038 registers (at most 80.0 ps) PASS
   CHECK slvt_share: 2.26% (1646 of 72756 cells, taps and fill aside) (at most 25.0% of cells) PASS
   CHECK hold_buffer_area: 5.23% (5273 buffers, 521.2 of 9959.9 um2) (under 10.0% of cell area) PASS
   CHECK scan_enable_settling: 960.6 ps latest arrival at 9507 SE pins (within the 10000.0 ps shift period) PASS
   check_floorplan: all checks met
   SCAN-SHIFT PASS: 16 chains flush and carry their patterns at the database's lengths

The constraint read-back (``hold_uncertainty`` and ``max_transition`` in each mode) is new in this run. It missed on the A constraints alone (``least 5.0000 ps``, ``150.0000 ps``).

.. image:: r17_eco.png
   :width: 600px

Cells that the ECO added (magenta) and resized (black) over the faded A placement. Most resized cells lie in the crossbar and remap band, and most added cells in the SRAM channels and the same band.

Before and after
----------------

The A column is the A sign-off (A constraints), the B column the B sign-off (B constraints), both from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - A stepping
     - B stepping
   * - Setup WNS at SS / TT / FF, func
     - +117.7 / +266.0 / +303.0 ps
     - +111.6 / +267.1 / +304.3 ps
   * - Setup WNS at SS, shift
     - +601.7 ps
     - +603.1 ps
   * - Hold WNS at SS / TT / FF
     - +5.9 / +5.3 / +3.9 ps (5 ps uncertainty)
     - +6.4 / +5.4 / +2.9 ps (10 ps uncertainty)
   * - Worst transition, SS
     - under 150 ps
     - 99.7 ps, 0 pins over 100 ps
   * - Pins over 100 ps at SS, A database under the B constraints
     - 1,187 (worst 132.9 ps)
     - 0
   * - Instances added / resized
     - 
     - 1,123 / 213 (1.75% by the own check, 1.87% by the sign-off's goal)
   * - Nets rerouted, three passes
     - 
     - 1,313, 1,257, 9
   * - Largest move of an A cell
     - 
     - 3.19 um
   * - Clock insertion, skew at SS
     - 344.3, 72.2 ps
     - 341.6, 67.7 ps
   * - IR drop, VDD / VSS
     - 1.61 / 1.92%
     - 1.59 / 1.92%
   * - Power at TT on the workload
     - 131.0 mW
     - 131.2 mW

The two changed-instance shares count differently. The own check divides by the A database's 76,557 instances, filler aside, and the sign-off's goal by its placed cells less those added plus those removed.

Not checked
-----------

The B stepping's FF hold figure rests, as the A stepping's does, on the SRAM's typical-only hold time for the paths into the SRAM data pins, although the worst B path (+2.9 ps) ends at a scan input. This run was not a clean checkout: the release run (r18) repeats it from one.
