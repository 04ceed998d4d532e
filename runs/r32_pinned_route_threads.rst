B and C rebuilt with pinned route threads (r32)
================================================

The B and C route scripts chose 8 threads with 30 GB free and 6 threads below that, so a route's thread count, and possibly its result, followed what ran beside it. In release 1.2 (run r31) the B routes ran at 8 threads and the C route at 6, and both gave the released DEFs. Commit 7d95bfc removes the choice: ``eco/b_stepping_route.tcl`` and ``eco/c_stepping_route.tcl`` route with the level's thread count, 8, whatever memory is free.

Both scripts are stage inputs of released levels, so the change makes ``make`` build the B and C ECOs again. Run r32 did so in a worktree of commit 7d95bfc with its own ``build/`` folder, which held the A stepping's routed database of this machine (release 1.1's DEF, ``c01db54f``). ``make eco_c_gds`` ran the B ECO (three passes, 4,412 s) and the C ECO (1,967 s), 1 h 47 min in all, with at most 12.7 GB in one process (``/usr/bin/time -v``).

.. code-block:: text

   eco: routing with 8 threads        (5 route attempts over the three B passes)
   eco_c: routing with 8 threads      (2 route attempts, the first stopped on the known DRT-1231 pin)
   8e089edc9f022233045b12181533a5cc  build/eco/b_stepping.def    (release 1.2: 8e089edc...)
   5cbf1c9631e57127b0942caeabbd265e  build/eco_c/c_stepping.def  (release 1.2: 5cbf1c96...)

Both DEFs are byte for byte those of release 1.2. The development build then took r32's B and C folders in place of its own, so that later stages read the same databases with stamps of the pinned scripts.

``make signoff`` now builds the A stepping and then the B, C and D ECOs one after another, beside the 1.4 GHz grade, before any view, sign-off or own script runs (``Makefile``, Whole sign-off). The largest process of an ECO is its route, at up to 12.7 GB here, and no process of release 1.2 took more than 14.0 GB (run r31), so the first step needs about 27 GB of the machine's 48 GB.

Not checked: the A stepping and the grade were not rebuilt here, since no input of theirs changed. That the router gives the same result at any thread count in general was not checked; only 8 is used now. The release run of all five levels is the proof that every released DEF is unchanged by this and later commits.
