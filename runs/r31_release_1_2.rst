Release 1.2 (r31)
=================

Run r31 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit a403042 with ``build/`` on an empty folder and an empty ``HOME``, on all four levels (``SIGNOFF_LEVELS`` at its default). It took 3 h 35 min 51 s of wall time and at most 14.0 GB (``/usr/bin/time -v``), and ended with exit status 0. In one run it:

- built the A stepping from synthesis to GDS (8 threads) beside the 1.4 GHz grade (6 threads), then ran the B stepping's ECO on the routed A database (three passes, 4,360 s, each route with 8 threads),
- applied the C patches to copies under ``build/c``, synthesized the C RTL and cut its patch cones, and ran the C stepping's ECO on the routed B database (2,468 s; the first route attempt stopped on the known DRT-1231 pin and the second routed, with 6 threads, because 24.6 GB were free beside the other levels' sign-off runs),
- wrote the views of the four levels, ran the sign-off command (1.6d) with ``--release`` on each, and ran every own script of each.

.. code-block:: text

   SIGNOFF PASS tangiero_fa: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tangiero_fa_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tangiero_fa_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tangiero_fa_c: 31 passed; not applicable: antenna, levels, faults
   signoff: the own scripts of tangiero_fa passed
   signoff: the own scripts of tangiero_fa_fast passed
   signoff: the own scripts of tangiero_fa_b passed
   signoff: the own scripts of tangiero_fa_c passed

Each level's ``record`` check passed: every figure lies within the bounds of ``runs/signoff.csv``, those of A, B and the grade as recorded for releases 1.0 and 1.1, the C stepping's as recorded in run r30.

Final DEFs and views
--------------------

.. code-block:: text

   c01db54f39bcc04c1432c73fdb784ce6  build/flow/10_final.def     (A; release 1.1: c01db54f39bcc04c1432c73fdb784ce6)
   8e089edc9f022233045b12181533a5cc  build/eco/b_stepping.def    (B; release 1.1: 8e089edc9f022233045b12181533a5cc)
   ba04b94befbeb9d2b04f28a28842eec6  build/fast/10_final.def     (grade; release 1.1: ba04b94befbeb9d2b04f28a28842eec6)
   5cbf1c9631e57127b0942caeabbd265e  build/eco_c/c_stepping.def  (C; r30: 5cbf1c9631e57127b0942caeabbd265e)

The A, B and grade DEFs are byte for byte those of release 1.1, so the C patches and the C stage change nothing of the released levels. The C DEF is that of run r30, whose route ran with 8 threads, so this route gave the same result at 6. The abstract and the SS, TT and FF models of each level that the run wrote equal the committed files in ``views/`` byte for byte (``cmp`` on all sixteen).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - A stepping
     - B stepping
     - 1.4 GHz grade
     - C stepping
   * - Period
     - 888.9 ps
     - 888.9 ps
     - 714.3 ps
     - 888.9 ps
   * - Setup slack, worst
     - +117.7 ps
     - +111.6 ps
     - +10.1 ps
     - +32.3 ps
   * - Hold slack, worst
     - +3.9 ps
     - +2.9 ps
     - +2.3 ps
     - +4.0 ps
   * - Power at TT on the workload
     - 131.0 mW
     - 131.2 mW
     - 162.5 mW
     - 131.2 mW
   * - Cell area
     - 9,842.3 um2
     - 9,959.9 um2
     - 9,752.4 um2
     - 10,044.5 um2
   * - ECO size (sign-off goal)
     - not applicable
     - 1.87%
     - not applicable
     - 0.705%, spares aside (1,089 added with 576 spares, 288 removed, 2,620 nets rerouted)
   * - Throughput on the bench
     - 576.0 Gb/s
     - 576.0 Gb/s
     - 716.8 Gb/s
     - 576.0 Gb/s

Noted in this run
-----------------

- The B and C route scripts choose 8 threads with 30 GB free and 6 threads below that, so the thread count of a route depends on what runs beside it. Here the C route gave the same DEF at 6 threads as at 8, and the B routes all ran at 8; that the router gives the same result at any thread count in general was not checked.
