Release attempt from a clean checkout (r18)
===========================================

Run r18 was ``make signoff SIGNOFF_ARGS="--record --release"`` in a fresh clone of commit ecfe124 with ``build/`` on an empty folder. It rebuilt the A stepping from synthesis to GDS, ran the ECO to the B stepping's GDS, wrote both levels' views and ran every own script of both levels. It took 2 h 2 min and at most 13.8 GB, with the base's sign-off and own scripts running beside the ECO.

Both sign-off runs stopped at once, before any check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff: tangiero_fa FAILED
   signoff: tangiero_fa_b FAILED

The command refuses ``--record`` together with ``--release``, because a release compares its figures with the committed ``runs/signoff.csv``. The B rows of that file were also not yet in ecfe124 (they came with run r17, commit 3e8ea01), so a B release run at ecfe124 would have missed its record check in any case. ``make signoff`` now stops at once when it is given both options (commit bdd0c6c).

What the run did show
---------------------

Every own script passed on both levels:

.. code-block:: text

   check_floorplan: all checks met
   check_targets: all 10 checks PASS
   scan_shift_sim: PASS
   four_state_sim: PASS (rtl)
   four_state_sim: PASS (netlist)
   lock_saturation: PASS (the fault in .../tests/cases/lock_count_wrap.sed was caught)
   check_eco: all 4 checks PASS
   check_b_constraints: all 2 checks PASS          (func and shift)
   check_targets: all 10 checks PASS               (B database)
   check_floorplan: all checks met                 (B database)
   scan_shift_sim: PASS                            (B database)

The final DEF of both levels is byte for byte that of run r17, and the A DEF that of runs r13 to r15, so the base flow and the ECO both repeat exactly from a clean checkout. The abstracts and the SS, TT and FF models of both levels that r18 wrote are byte for byte the committed copies in ``views/``, which the ``[[rebuilt]]`` items of each configuration compare.

Not done
--------

The sign-off command did not judge r18's databases, so r18 is no release. The release run is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of a commit that holds both levels' rows in ``runs/signoff.csv``. It has not been run.
