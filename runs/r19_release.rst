Release run from a clean checkout (r19)
=======================================

Run r19 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit a88b073, with ``build/`` on an empty folder, run under ``/usr/bin/time -v``. It rebuilt the A stepping from synthesis to GDS, wrote its views and ran its sign-off and own scripts, and beside that ran the ECO on the routed A database to the B stepping's GDS, wrote the B views and ran the B sign-off and own scripts. Both sign-off runs were release runs (``--release``, command 1.6d), and both gave SIGNOFF PASS. Every own script of both levels passed. ``make signoff`` ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS tangiero_fa: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: tangiero_fa and its own scripts passed
   signoff: the own scripts of tangiero_fa_b passed
   SIGNOFF PASS tangiero_fa_b: 31 passed; not applicable: antenna, levels, faults
   signoff: tangiero_fa_b passed
   Command being timed: "make signoff SIGNOFF_ARGS=--release"
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:14:36
   Maximum resident set size (kbytes): 13823608
   Exit status: 0

Both levels' ``report.json`` carry ``"release": true``. The record check, which compares each figure with ``runs/signoff.csv``, passed at both levels (20 items for A, 21 for B); it was not applicable in r15 and r17, which wrote that record.

Time: the base took 55 minutes from synthesis to GDS (route repair 22 min, detailed route 15 min). The A branch (views, sign-off of about 17 min, own scripts) ended about half an hour later, while the ECO ran beside it for 64 minutes (3,858 s) to 12.1 GB. The B views, sign-off (about 13 min) and own scripts took the last 16 minutes. The whole run used 648% of one CPU on average.

Figures
-------

Every figure of both levels' reports equals that of the r17 runs on the development build, except the RTL simulation's wall time. The final DEF of each level is byte for byte that of r17. The GDS files differ only in their time stamps (972 and 1,014 bytes); ``strmcmp`` found no difference in their layout, and it does report differences between the A and the B GDS. The abstracts and the SS, TT and FF models of both levels that r19 wrote are byte for byte the committed copies in ``views/``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - A stepping
     - B stepping
   * - Setup slack, func, SS / TT / FF
     - +117.7 / +266.0 / +303.0 ps
     - +111.6 / +267.1 / +304.3 ps
   * - Setup slack, shift, SS / TT / FF
     - +601.7 / +668.2 / +703.7 ps
     - +603.1 / +669.1 / +703.7 ps
   * - Hold slack, both modes, SS / TT / FF
     - +5.9 / +5.3 / +3.9 ps (5 ps uncertainty)
     - +6.4 / +5.4 / +2.9 ps (10 ps uncertainty)
   * - Worst transition, SS / TT / FF
     - 132.9 / 114.9 / 116.1 ps (at most 150)
     - 99.72 / 88.4 / 90.0 ps (at most 100)
   * - Power at TT on the workload
     - 130.96 mW
     - 131.18 mW
   * - Cell area
     - 9,842.3 um2
     - 9,959.9 um2
   * - Wire length
     - 385,760 um
     - 386,980 um
   * - ECO changed cells (sign-off goal, at most 3%)
     - not applicable
     - 1.8651%
   * - DRC
     - 65 of 325 windows, no marker in a judged rule
     - 65 of 325 windows, no marker in a judged rule

The B stepping's ``frozen`` group passed its 6 items, with the note ``clock_tree: frozen.except allows 7 changes`` (the seven ICGx1 to ICGx2 upsizes, see the specification's B stepping section).

Own scripts
-----------

.. code-block:: text

   A stepping (build/flow/10_final.odb)
   check_floorplan: all checks met
   CHECK clock_insertion_core_clk: 344.3 ps latest, 311.2 ps mean, over 9253 pins (at most 350.0 ps) PASS
   CHECK clock_skew_core_clk: 72.2 ps (at most 80.0 ps) PASS
   CHECK port_register_skew_core_clk: 59.3 ps spread, -33.5 to +25.8 ps about the mean of 311.2 ps, 1038 registers (at most 80.0 ps) PASS
   CHECK scan_enable_settling: 946.2 ps latest arrival at 9507 SE pins (within the 10000.0 ps shift period) PASS
   check_targets: all 10 checks PASS
   scan_shift_sim: PASS
   four_state_sim: PASS (rtl)
   four_state_sim: PASS (netlist)
   lock_saturation: PASS (the fault in .../tests/cases/lock_count_wrap.sed was caught)

   B stepping (build/eco/b_stepping.odb)
   CHECK macros_fixed: 0 of 16 macros changed (no macro moved, turned, added or removed) PASS
   CHECK clock_tree_cells: 0 added, 0 removed, 7 clock cells resized, of 11264 cells reached from clk, hclk (no cell added to or removed from a clock network) PASS
   CHECK largest_move: 3.19 um (at most 5.0 um) PASS
   CHECK changed_share: 1.75% (1123 added, 213 resized, of 76557) (at most 3.0% of the base's instances) PASS
   check_eco: all 4 checks PASS
   CHECK hold_uncertainty/func: least 10.0000 ps on 2 clocks (at least 10.0 ps on every clock) PASS
   CHECK max_transition/func: 100.0000 ps (at most 100.0 ps on the design) PASS
   CHECK hold_uncertainty/shift: least 10.0000 ps on 2 clocks (at least 10.0 ps on every clock) PASS
   CHECK max_transition/shift: 100.0000 ps (at most 100.0 ps on the design) PASS
   CHECK clock_insertion_core_clk: 341.6 ps latest, 310.0 ps mean, over 9253 pins (at most 350.0 ps) PASS
   CHECK clock_skew_core_clk: 67.7 ps (at most 80.0 ps) PASS
   CHECK port_register_skew_core_clk: 55.7 ps spread, -31.3 to +24.4 ps about the mean of 310.0 ps, 1038 registers (at most 80.0 ps) PASS
   CHECK scan_enable_settling: 960.6 ps latest arrival at 9507 SE pins (within the 10000.0 ps shift period) PASS
   check_targets: all 10 checks PASS
   check_floorplan: all checks met
   SCAN-SHIFT PASS: 16 chains flush and carry their patterns at the database's lengths

The lock saturation script's ``LOCK-SATURATION FAIL: 1 errors`` line in the log is its deliberate fault case, which must fail for the script to pass.

The ECO repeated r17 exactly: the same two DRT-1231 stops in the slew pass on untouched nets, 1,313, 1,257 and 9 nets rerouted in the three passes, 1,123 instances added and 213 resized (1.75% by the own check), and the largest move 3.19 um. ``runs/r17_b_stepping_signoff.rst`` has the before-and-after table and the ECO picture, which hold for this run as well.

What this run did not do
------------------------

It wrote no record (``--record`` and ``--release`` cannot be given together), so ``runs/signoff.csv`` still holds the rows of r15 (A) and r17 (B), which r19 matched. The DRC deck ran on the default draw of 65 windows at each level; the further draws are in ``runs/r17_drc_draws.rst``.
