Release 1.3 attempt (r34)
=========================

Run r34 was to be release 1.3: ``make signoff SIGNOFF_ARGS=--release`` on all five levels in a fresh clone of commit 8d60eef with ``build/`` on an empty folder and an empty ``HOME``. It rebuilt every layout byte for byte, and the A stepping and the 1.4 GHz grade passed their release sign-off and own scripts, but the B, C and D steppings were not signed off, so release 1.3 was not made.

Layouts
-------

The first invocation built everything from the empty ``build/`` in 3 h 50 min: the A stepping and the grade from synthesis to GDS side by side, then the B ECO (6,060 s, beside development runs), the C ECO (2,521 s) and the D ECO (452 s), and the views of the five levels.

.. code-block:: text

   c01db54f39bcc04c1432c73fdb784ce6  build/flow/10_final.def     (A; release 1.2 the same)
   8e089edc9f022233045b12181533a5cc  build/eco/b_stepping.def    (B; release 1.2 the same)
   ba04b94befbeb9d2b04f28a28842eec6  build/fast/10_final.def     (grade; release 1.2 the same)
   5cbf1c9631e57127b0942caeabbd265e  build/eco_c/c_stepping.def  (C; release 1.2 the same)
   75a65a100174bb94066fe6db89a46d45  build/eco_d/d_stepping.def  (D; run r33 the same)

So this machine, on Debian 13 with OpenROAD 26Q2, gives the released layouts.

Sign-off
--------

The first sign-off runs gave ``lock`` as not applicable, with nothing compared, because the clone's parent folder held no copy of the lock. A release without the lock comparison was not wanted, so the run was stopped 8 minutes into its sign-off step, the lock was made reachable from the clone's parent, and ``signoff lock`` passed there (21 files). The same command was then run again in the same clone. It kept every built stage (inputs unchanged, by content) and ran the sign-off step:

.. code-block:: text

   SIGNOFF PASS tangiero_fa: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tangiero_fa_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: the own scripts of tangiero_fa passed
   signoff: the own scripts of tangiero_fa_fast passed
   signoff: the own scripts of tangiero_fa_b passed
   /bin/bash: line 4: 27625 Killed                  signoff run signoff/tangiero_fa_b.toml -j 6 --out build/signoff/tangiero_fa_b --release
   signoff: tangiero_fa_b FAILED
   SIGNOFF FAIL tangiero_fa_d (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, drc, goals, record

- B: the kernel's out-of-memory killer stopped the sign-off (``Killed process 27625 (python3) ... anon-rss:7134212kB``). Five sign-off runs side by side, with development runs beside them, exceeded the machine's 47 GB.
- D: the sign-off found no D copies and no D netlist (``there is no file build/d/rtl/fa_search_pkg.sv``, ``files.synth: there is no file build/d/orfs/results/...``). In commit 8d60eef ``make signoff`` never builds them: only ``make ci`` and the D own scripts ask for ``d_sources`` and ``d_synth``, and the development run r33 had them from earlier steps. This is a fault of the Makefile.
- C: the sign-off and the C and D own scripts were ended by a stop signal sent to a development job, whose pattern (``own_tangiero_fa_d``) also matched the command line of the release's make.

Fix and next release
--------------------

The Makefile now builds every level's patched copies and reference netlist in its layout step and names them as prerequisites of each level's sign-off and own scripts, so a clean ``make signoff`` reads nothing that it did not build. Every level now also carries the status acknowledge patch (run r35), so the next release is made from a commit with the patch and signs off all five levels in one run. A run of five sign-offs side by side needs more than 47 GB at its peak, so ``make signoff`` now runs at most four of its sign-off and own-script steps at a time.
