Further DRC draws on the r17 GDS of both levels
===============================================

The sign-off's DRC deck checks a sample of the die's windows, 65 of 325 on this block. On the GDS of run r17 (the A stepping, whose DEF is that of runs r13, r15 and r18, and the B stepping after the ECO), ``make drc_draws DRC_LEVEL=tangiero_fa FLOW_THREADS=6`` and the same with ``DRC_LEVEL=tangiero_fa_b`` ran the drc group twice more on each level, with seeds 2 and 3 (``signoff run signoff/LEVEL.toml -j 6 --only drc --seed N --out build/signoff/drc_LEVEL_seed_N``, command 1.6d). ``scripts/drc_windows.py`` then found the grid cell of every window clip that the draws left in their drc folders and counted the distinct windows. This adds evidence; the verdict stays that of each level's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Outcome
     - Markers in rules that stock blocks break too (not judged)
     - Windows not in an earlier draw
   * - A, r17 sign-off (default draw)
     - PASS, no marker in a judged rule
     - 24,053 in 16 rules
     - 65
   * - A, seed 2
     - PASS, 3 of 3 items, 354 s
     - 23,122 in 16 rules
     - 48
   * - A, seed 3
     - PASS, 3 of 3 items, 379 s
     - 23,050 in 17 rules
     - 28
   * - B, r17 sign-off (default draw)
     - PASS, no marker in a judged rule
     - 24,475 in 16 rules
     - 65
   * - B, seed 2
     - PASS, 3 of 3 items, 372 s
     - 23,162 in 16 rules
     - 48
   * - B, seed 3
     - PASS, 3 of 3 items, 384 s
     - 23,299 in 17 rules
     - 29

.. code-block:: text

   drc_windows: die 242.46 x 123.39 um, grid 25 x 13 of 9.70 x 9.49 um
   drc_windows: .../tangiero_fa/drc: 65 windows, 65 not in an earlier folder, lowest majority 60% of a clip's shapes
   drc_windows: .../drc_tangiero_fa_seed_2/drc: 65 windows, 48 not in an earlier folder, lowest majority 62% of a clip's shapes
   drc_windows: .../drc_tangiero_fa_seed_3/drc: 65 windows, 28 not in an earlier folder, lowest majority 60% of a clip's shapes
   drc_windows: 141 distinct windows of 325 over 3 draws
   drc_windows: .../tangiero_fa_b/drc: 65 windows, 65 not in an earlier folder, lowest majority 60% of a clip's shapes
   drc_windows: .../drc_tangiero_fa_b_seed_2/drc: 65 windows, 48 not in an earlier folder, lowest majority 62% of a clip's shapes
   drc_windows: .../drc_tangiero_fa_b_seed_3/drc: 65 windows, 29 not in an earlier folder, lowest majority 60% of a clip's shapes
   drc_windows: 142 distinct windows of 325 over 3 draws

So three draws checked 141 of the A stepping's 325 windows and 142 of the B stepping's, 43 and 44% of the die. The default draw and seed 3 picked the same windows on both levels; with seed 2 the levels differ in one window each ((9, 9) on A, (2, 7) on B, column and row from the lower left), so the draw does not depend on the seed alone. Which inputs it also reads was not looked into. The SRAMs are black boxes with no layout in every draw.

How the windows were counted
----------------------------

A window clip is the whole die's outline with the shapes of one window and a halo round it. ``drc_windows.py`` lays a grid over the die from the window count (25 x 13 is the factorization of 325 whose cells are nearest to square) and gives each clip the grid cell that holds the centres of most of its shapes. The lowest such majority in any clip was 60%; the rest lie in the halo and in wires that run out of the window. The script stops with an error where no cell has a majority, where a folder has no clips, or where two clips of one draw fall in the same cell. It was seen to stop on a folder that held one clip twice:

.. code-block:: text

   drc_windows: error: /tmp/badwin/window2.gds falls in a cell that another clip of /tmp/badwin has: (13, 1)

The grid is inferred, not read from the command, so a window count of 325 on another grid would be counted wrongly without an error; the even 60% majority and the absence of any clash in six draws of 65 speak for the 25 x 13 grid but do not prove it.
