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

The record's figures went into ``runs/signoff.csv``. The rest of this record (paths, the table against the A stepping) follows below.
