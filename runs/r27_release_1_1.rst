Release 1.1 (r27)
=================

Run r27 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit de8650a with an empty ``build/``, on all three levels (``SIGNOFF_LEVELS`` at its default). It took 2 h 47 min of wall time and at most 14.0 GB (``/usr/bin/time -v``), and ended with exit status 0. In one run it:

- built the A stepping from synthesis to GDS (8 threads) beside the 1.4 GHz grade (6 threads), then ran the B stepping's ECO on the routed A database (three passes, each routing with 8 threads: 39.8, 36.3 and 45.3 GB available),
- wrote the views of the three levels, ran the sign-off command (1.6d) with ``--release`` on each, and ran every own script of each.

.. code-block:: text

   SIGNOFF PASS tangiero_fa: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tangiero_fa_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tangiero_fa_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: the own scripts of tangiero_fa passed
   signoff: the own scripts of tangiero_fa_b passed
   signoff: the own scripts of tangiero_fa_fast passed

Each level's ``record`` check passed: every figure lies within the bounds of ``runs/signoff.csv``, the A and B figures as recorded for release 1.0, the grade's as recorded in run r26.

Final DEFs and views
--------------------

.. code-block:: text

   c01db54f39bcc04c1432c73fdb784ce6  build/flow/10_final.def    (A; r19: c01db54f39bcc04c1432c73fdb784ce6)
   8e089edc9f022233045b12181533a5cc  build/eco/b_stepping.def   (B; r19: 8e089edc9f022233045b12181533a5cc)
   ba04b94befbeb9d2b04f28a28842eec6  build/fast/10_final.def    (grade; r26: ba04b94befbeb9d2b04f28a28842eec6)

The A and B DEFs are byte for byte those of release 1.0 (run r19), and the grade's that of run r26. The abstract and the SS, TT and FF models of each level that the run wrote equal the committed files in ``views/`` byte for byte (``cmp`` on all twelve).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - A stepping
     - B stepping
     - 1.4 GHz grade
   * - Period
     - 888.9 ps
     - 888.9 ps
     - 714.3 ps
   * - Setup slack, worst
     - +117.7 ps
     - +111.6 ps
     - +10.1 ps
   * - Hold slack, worst
     - +3.9 ps
     - +2.9 ps
     - +2.3 ps
   * - Power at TT on the workload
     - 131.0 mW
     - 131.2 mW
     - 162.5 mW
   * - Cell area
     - 9,842.3 um2
     - 9,959.9 um2
     - 9,752.4 um2
   * - Throughput on the bench
     - 576.0 Gb/s
     - 576.0 Gb/s
     - 716.8 Gb/s

The own target checks gave the same figures as the development builds: the A stepping's latest clock sink 344.3 ps and port registers -33.5 to +25.8 ps about the mean, the grade's 349.0 ps and -13.9 to +12.1 ps. Stage times: A detailed route 1,196 s and route repair 1,338 s; the grade's 1,519 s and 1,627 s, both built side by side.
