Clean closure run of the base (r15)
===================================

Run r15 is one ``make signoff`` from a fresh clone of commit 0f76816, with ``build/`` pointing at an empty folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_LEVELS=tangiero_fa

It synthesized the RTL (frozen at 5249862), ran every flow stage to GDS, wrote the base's views, ran the sign-off command in both modes at SS, TT and FF, and then the project's own scripts. The B stepping was left out (``SIGNOFF_LEVELS``), because its ECO stage was still being brought up. The whole run took 1 h 28 min on 8 threads and at most 13.9 GB, and it ended with exit status 0.

The flow is deterministic. The final DEF of r15 is byte for byte the DEF of runs r13 and r14, although r15 synthesized the netlist afresh, so every figure below equals r13's.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        39 of 39 items passed, 360 s
   PASS  electrical   13 of 13 items passed, 357 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  drc          3 of 3 items passed, 767 s
         note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tangiero_fa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``goals`` check holds the outline goal (die area 29,917 um2 against at most 29,918). The recorded figures equal the ones already in ``runs/signoff.csv``, so the file did not change.

Own scripts
-----------

.. code-block:: text

   check_floorplan: all checks met
   CHECK clock_insertion_core_clk: 344.3 ps latest, 311.2 ps mean, over 9253 pins (at most 350.0 ps) PASS
   CHECK clock_skew_core_clk: 72.2 ps (at most 80.0 ps) PASS
   CHECK port_register_skew_core_clk: 59.3 ps spread, -33.5 to +25.8 ps about the mean of 311.2 ps, 1038 registers (at most 80.0 ps) PASS
   CHECK scan_enable_settling: 946.2 ps latest arrival at 9507 SE pins (within the 10000.0 ps shift period) PASS
   check_targets: all 10 checks PASS
   scan_shift_sim: PASS
   four_state_sim: PASS (rtl)
   four_state_sim: PASS (netlist)
   lock_saturation: PASS
   lock_saturation: PASS (the fault in tests/cases/lock_count_wrap.sed was caught)

The scan enable reaches its last SE pin (``u_regs/ahb_hrdata[13]``) 946.2 ps after it changes at the port, at SS on the final database. Both sign-off modes hold ``scan_en`` constant, so this is the only figure for the settling time that a tester must allow between the last shift edge and capture.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - Setup WNS, func, SS / TT / FF
     - +117.7 / +266.0 / +303.0 ps
     - +117.7 / +266.0 / +303.0 ps
   * - Setup WNS, shift, SS
     - +601.7 ps
     - +601.7 ps
   * - Hold WNS, SS / TT / FF (FF an estimate, SRAM data pin)
     - +5.9 / +5.3 / +3.9 ps
     - +5.9 / +5.3 / +3.9 ps
   * - Static IR drop, worst rail
     - 1.92%
     - 1.92%
   * - Power at TT
     - 131.0 mW
     - 131.0 mW
   * - Mutants caught, all and control
     - 90%, 80%
     - 96.7%, 90%
   * - Bench runs
     - 11
     - 12
   * - Insertion delay and skew at SS
     - 344.3 ps, 72.2 ps
     - 344.3 ps, 72.2 ps
   * - Scan enable settling at SS
     - not measured
     - 946.2 ps

Stage times: synthesis 87 s, global placement 311 s, clock tree 293 s, global route 298 s, detailed route 1,015 s, post-route repair 1,235 s, final 204 s, sign-off 886 s.

Not checked in this run: the B stepping, and the DRC windows that the deck did not draw (``runs/r15_drc_draws.rst`` adds two more draws on the same GDS).
