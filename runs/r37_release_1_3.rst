Release 1.3 (r37)
=================

Run r37 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 42e0da2 with ``build/`` on an empty folder and an empty ``HOME``, on all eight configurations (``SIGNOFF_LEVELS`` at its default), with the lock reachable beside the clone. It took 4 h 57 min 40 s of wall time and at most 13.9 GB in one process (``/usr/bin/time -v``), and ended with exit status 0. In one run it:

- built the A stepping from synthesis to GDS beside the 1.4 GHz grade, and patched the grade's layout (268 s),
- ran the B stepping's ECO on the routed A database (3,750 s), the C stepping's on the routed B database (1,704 s) and the D stepping's metal-only change on the routed C database (366 s),
- patched the A, B, C and D layouts with the status acknowledge patch (346 to 366 s each) and synthesized the patched RTL of each register map as the levels' reference netlists,
- wrote the views of the five levels, ran the sign-off command (1.6d) with ``--release`` on the five levels and on the three ECO configurations, three at a time, and ran every own script of each, two lists at a time beside them.

.. code-block:: text

   SIGNOFF PASS tangiero_fa_b_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tangiero_fa_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tangiero_fa: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tangiero_fa_c_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tangiero_fa_d_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tangiero_fa_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tangiero_fa_c: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tangiero_fa_d: 31 passed; not applicable: antenna, levels, faults
   signoff: the own scripts of tangiero_fa passed
   signoff: the own scripts of tangiero_fa_b passed
   signoff: the own scripts of tangiero_fa_fast passed
   signoff: the own scripts of tangiero_fa_c passed
   signoff: the own scripts of tangiero_fa_d passed
   signoff: the own scripts of tangiero_fa_b_eco passed
   signoff: the own scripts of tangiero_fa_c_eco passed
   signoff: the own scripts of tangiero_fa_d_eco passed

Every ``lock`` check compared the 26 locked files and found none changed, and every ``record`` check passed: each figure lies within the bounds of ``runs/signoff.csv``, those of the five levels as recorded in run r35 and those of the ECO configurations as recorded in run r36.

Final DEFs and views
--------------------

.. code-block:: text

   c01db54f39bcc04c1432c73fdb784ce6  build/flow/10_final.def                         (A; release 1.2 the same)
   8e089edc9f022233045b12181533a5cc  build/eco/b_stepping.def                        (B; release 1.2 the same)
   ba04b94befbeb9d2b04f28a28842eec6  build/fast/10_final.def                         (grade; release 1.2 the same)
   5cbf1c9631e57127b0942caeabbd265e  build/eco_c/c_stepping.def                      (C; release 1.2 the same)
   75a65a100174bb94066fe6db89a46d45  build/eco_d/d_stepping.def                      (D; run r33 the same)
   4d77541c89d5e91042da5cbe12aa740d  build/status_ack/tangiero_fa/status_ack.def       (A patched; run r35 the same)
   df6b30d61c9e8356bbcd0ee319eed457  build/status_ack/tangiero_fa_b/status_ack.def     (B patched; run r35 the same)
   2551a573c1e6f4f74b40dd9d50a0dd96  build/status_ack/tangiero_fa_fast/status_ack.def  (grade patched; run r35 the same)
   a9de5fde6a3f2011d2fdf4fc88319fbd  build/status_ack/tangiero_fa_c/status_ack.def     (C patched; run r35 the same)
   5611ae82ad61d0b88f1177ec1fba8706  build/status_ack/tangiero_fa_d/status_ack.def     (D patched; run r35 the same)

The layouts of releases 1.0 to 1.2 are rebuilt byte for byte, and so are those of the D stepping (run r33) and of every patched level (run r35), so the picture of run r35 (``runs/r35_status_ack_patch.png``) shows the released patch. The abstracts that the run wrote equal the committed files in ``views/`` byte for byte. The fifteen committed Liberty models were written from the layouts before the patch, and differ from those that the run wrote in the last digits of 2,374 table values, by at most 0.12% (``tangiero_fa_d_TT.lib``, 1.19752 against 1.19614). Each level's ``rebuilt`` check holds them within 1% and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Setup at SS
     - Hold at FF
     - ``frozen``
   * - ``tangiero_fa``
     - A patched
     - +117.7 ps
     - +3.9 ps
     - against A before the patch, 0 cells changed
   * - ``tangiero_fa_b``
     - B patched
     - +111.6 ps
     - +2.9 ps
     - against B before the patch, 0 cells changed
   * - ``tangiero_fa_fast``
     - grade patched
     - +10.1 ps
     - +2.3 ps
     - against the grade before the patch, 0 cells changed
   * - ``tangiero_fa_c``
     - C patched
     - +32.3 ps
     - +4.0 ps
     - against C before the patch, 0 cells changed
   * - ``tangiero_fa_d``
     - D patched
     - +32.3 ps
     - +4.0 ps
     - against D before the patch, 0 cells changed
   * - ``tangiero_fa_b_eco``
     - B ECO
     - +111.6 ps
     - +2.9 ps
     - against A; ECO size 1.87% (at most 3)
   * - ``tangiero_fa_c_eco``
     - C ECO
     - +32.3 ps
     - +4.0 ps
     - against B; ECO size 0.71% spares aside (at most 1)
   * - ``tangiero_fa_d_eco``
     - D ECO
     - +32.3 ps
     - +4.0 ps
     - against C; 0 cells changed, V4 and above kept

Every figure equals that of the development runs r35 and r36.

Memory
------

The sign-off step ran three sign-offs side by side with two own-script lists beside them. The machine had 47 GB and a 24 GB swap file, added for this run outside the repository. Sampled every 20 s with ``free``, memory in use reached 46.2 GB and swap in use 4.4 GB.

Not checked
-----------

- The DRC deck checked its default draw of each GDS. The window of the status acknowledge patch, (23, 8), is not in those draws; seed 7 checked it on every level in run r35. Four of the D stepping's changed windows remain unchecked (``signoff/pending``, ``d_drc_windows``).
- The committed models in ``views/`` were not renewed from the patched layouts, so they are those of the layouts before the patch, within 0.12% of the delivered ones that ``make views`` writes.
