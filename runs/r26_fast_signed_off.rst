Third build of the 1.4 GHz grade, signed off (r26)
==================================================

Run r26 built level ``tangiero_fa_fast`` from synthesis to GDS on a new development build (``make gds LEVEL=tangiero_fa_fast``, 6 threads) with the flow of commit 53634e6, which adds the late-leaf step of run r25 to the grade's clock tree. The views were written by ``make view_level VIEWS_LEVEL=tangiero_fa_fast LEVEL=tangiero_fa_fast`` and copied into ``views/``, the whole sign-off was run with ``--record`` (``signoff run signoff/tangiero_fa_fast.toml -j 6 --record``), and ``make own_tangiero_fa_fast`` ran the grade's own scripts. The A stepping was rebuilt beside it (``make gds``, 8 threads) and gave r19's DEF again (``c01db54f39bcc04c1432c73fdb784ce6``).

.. code-block:: text

   SIGNOFF PASS tangiero_fa_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=9752.4 ... power_mw=162.5 period_ns=0.7143 setup_slack_ns=0.010062
            hold_slack_ns=0.002309 ... max_delays_ns=0.7143 throughput_gbps=716.79 ...
   CHECK clock_insertion_core_clk: 349.0 ps latest, 327.0 ps mean, over 9253 pins (at most 350.0 ps) PASS
   CHECK clock_skew_core_clk: 43.6 ps (at most 80.0 ps) PASS
   CHECK port_register_skew_core_clk: 26.0 ps spread, -13.9 to +12.1 ps about the mean of 327.0 ps, 1038 registers
   check_targets: all 9 checks PASS
   signoff: the own scripts of tangiero_fa_fast passed

The record's figures went into ``runs/signoff.csv``.

.. figure:: r26_final.png

   The grade's routed cells by unit over the sixteen SRAMs (run r26, ``make layout_image`` on ``10_final.odb``). The units keep the A stepping's arrangement: the search band over the north SRAM row, the crossbar in the middle column and along the south row, the remap on the south edge.

Through the flow
----------------

Synthesis at 714.3 ps gave the A stepping's netlist again (61,247 cells, 7,823.9 um2; the text equals the A stepping's but for source-path attributes). Up to the late-leaf step the tree gave r25's figures (latest 370.8 ps, mean 336.0 ps at the stage's estimate); r23's databases were not on this machine, so r26 was not compared with them file by file. The flow's own reports at SS:

.. code-block:: text

   5_global_place: setup WNS 22.0 ps, TNS 0.0 ps, hold WNS -3.7 ps
   6_placed: setup WNS 16.0 ps, TNS 0.0 ps, hold WNS 15.3 ps
   late leaf clkbuf_leaf_243_clk_trunk_regs: 7 registers up to 397.7 ps, 36.6 ps after the mean, now fed from clknet_3_0_0_clk_trunk_regs
   core_clk at SS: 9237 registers, insertion delay 325.4 to 354.4 ps, mean 336.1 ps, skew 28.9 ps
   7_cts: setup WNS -0.0 ps, TNS -0.0 ps, hold WNS 1.3 ps
   8_grt: setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 2.0 ps         (overflow 0 on every layer)
   detail_route: Number of violations = 0
   10_final: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 2.3 ps

Stage times on 6 threads beside the A stepping's build on 8: global placement 273 s, clock tree 386 s, global route 235 s, detailed route 1,260 s, route repair 1,451 s, final 241 s.

Paths
-----

The worst setup path at SS is an input port path, ``rx_data[217]`` to its input register, with 10.1 ps to spare. Its 355 ps input delay counts from the reference register's clock arrival (326.6 ps), and two HB4xp67 delay cells (225 ps together) that hold repair put on it at FF fill most of the 334 ps budget:

.. code-block:: text

   0.3550    0.6816 v input external delay
   0.0035    0.6851 v rx_data[217] (in)
   0.1085    0.7935 v hold16293/Y (HB4xp67_ASAP7_75t_R)
   0.1161    0.9097 v hold14373/Y (HB4xp67_ASAP7_75t_R)
   0.0310    0.9406 v input12075/Y (BUFx2_ASAP7_75t_L)
             0.9408   data arrival time
             0.9508   data required time (capture clock 0.9944, uncertainty 25 ps, setup 18.6 ps)
             slack 0.0101 ns

The search-slice paths that bound the released layout at 714.3 ps (-56.9 ps) are no longer the worst: placement at the new period and repair closed them, as in r20. The worst hold path at FF is a scan path between two crossbar registers (``gen_lane[7].u_lane_buffer/previous_high[12]`` to ``u_crossbar/gen_lane[2].coarse_word[10]/SI``, +2.3 ps); the worst at SS is +8.3 ps.

Against the A stepping
----------------------

The A stepping's figures are those of the release run r19 (its sign-off) and of the target check on its database, which this session's A build reproduced byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - A stepping (r19, 888.9 ps)
     - Grade (r26, 714.3 ps)
   * - Setup at SS / TT / FF, ``func`` (sign-off)
     - +117.7 / +266.0 / +303.0 ps
     - +10.1 / +122.7 / +181.9 ps
   * - Setup at SS, ``shift``
     - +601.7 ps
     - +502.5 ps
   * - Hold at SS / TT / FF (sign-off)
     - +5.9 / +5.3 / +3.9 ps
     - +8.3 / +4.2 / +2.3 ps
   * - Latest clock sink at SS (target check, limit 350 ps)
     - 344.3 ps, mean 311.2 ps
     - 349.0 ps, mean 327.0 ps (``u_crossbar/gen_lane[15].coarse_word[3]``)
   * - Skew at SS (target check, limit 80 ps)
     - 72.2 ps
     - 43.6 ps
   * - Port registers about the mean at SS (target check)
     - -33.5 to +25.8 ps (window 44.4 ps)
     - -13.9 to +12.1 ps (window 35.7 ps; sign-off's worst 12.8, 14.4 and 16.2 ps at SS, TT and FF)
   * - SLVT share (target check, at most 25%)
     - 2.16% (1,548 of 71,633 cells)
     - 2.53% (1,787 of 70,579 cells)
   * - Hold-buffer area (target check, under 10%)
     - 4.69% (4,686 buffers, 461.3 um2)
     - 3.56% (3,471 buffers, 347.4 um2)
   * - Synthesized cells and area
     - 61,247 cells, 7,823.9 um2
     - 61,247 cells, 7,823.9 um2
   * - Final cells and cell area (taps and fill aside)
     - 71,633 cells, 9,842.3 um2
     - 70,579 cells, 9,752.4 um2
   * - Utilization at the floorplan, and of the final design
     - 47.97%, 56% (15,764 um2)
     - 47.97% (reported, not held), 55% (15,674 um2)
   * - Wire length (sign-off)
     - 385,764 um
     - 380,350 um
   * - Power at TT on the workload (sign-off)
     - 131.0 mW: SRAMs 74.9, clock 17.8, sequential 16.2, combinational 22.1, leakage 2.2
     - 162.5 mW: SRAMs 92.7, clock 22.4, sequential 20.2, combinational 27.2, leakage 2.2
   * - Static IR drop, worst rail (sign-off, limit 3%)
     - 1.92% (VSS, 13.4 mV), 1.5 mW per SRAM added
     - 2.38% (VDD, 16.7 mV; VSS 2.35%), 1.87 mW per SRAM added
   * - Throughput on the bench
     - 576.0 Gb/s
     - 716.8 Gb/s
   * - DRC, routing
     - 0 (65 of 325 windows in the run)
     - 0 (65 of 325 windows in the run); router violations 0, global-route overflow 0

The grade's SRAM figure is 5.80 mW per SRAM: 3.92 mW from the typical-only Liberty view at 1.4 GHz and the 1.87 mW that the grade's limits add to each instance. It is an estimate, as in the A stepping. Its internal, switching and leakage figures before the addition are 104.1, 26.2 and 2.2 mW.

The grade needed fewer hold buffers than the A stepping, because its tree puts the gated groups within 10 ps of the mean (the early-gate step), and the FF hold figure (+2.3 ps) is the smallest of the three levels. It rests on the block timed alone.

Further DRC draws
-----------------

``make drc_draws DRC_LEVEL=tangiero_fa_fast FLOW_THREADS=1`` ran the drc group twice more on r26's GDS, with seeds 2 and 3, beside the release run r27. Both passed with no marker in a judged rule, and ``scripts/drc_windows.py`` counted the windows over the three draws:

.. code-block:: text

   PASS  drc  3 of 3 items passed, 2166 s   (seed 2; 23087 markers in 17 rules that stock blocks break too, not judged)
   PASS  drc  3 of 3 items passed, 2229 s   (seed 3; 23070 markers in 17 rules, not judged)
   drc_windows: build/signoff/tangiero_fa_fast/drc: 65 windows, 65 not in an earlier folder
   drc_windows: build/signoff/drc_tangiero_fa_fast_seed_2/drc: 65 windows, 47 not in an earlier folder
   drc_windows: build/signoff/drc_tangiero_fa_fast_seed_3/drc: 65 windows, 30 not in an earlier folder
   drc_windows: 142 distinct windows of 325 over 3 draws

The other 183 windows have not been checked. The release run r27 repeats every check from a fresh clone.
