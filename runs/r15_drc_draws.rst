Further DRC draws on the r15 GDS
================================

The sign-off's DRC deck checks a sample of the die's windows, 65 of 325 on this block. After run r15, ``make drc_draws`` ran the drc group twice more on the same GDS with other draws (``signoff run signoff/tangiero_fa.toml -j 8 --only drc --seed N --out build/signoff/drc_seed_N`` for N = 2 and 3). This adds evidence; the verdict stays that of the whole run.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows checked
     - Outcome
     - Markers in rules that stock blocks break too (not judged)
   * - r15 sign-off (default draw)
     - 65 of 325
     - PASS, 258 rules, no marker in a judged rule
     - 24,053 in 16 rules
   * - Seed 2
     - 65 of 325
     - PASS, 258 rules, no marker in a judged rule
     - 23,122 in 16 rules
   * - Seed 3
     - 65 of 325
     - PASS, 258 rules, no marker in a judged rule
     - 23,050 in 17 rules

.. code-block:: text

   PASS  drc          3 of 3 items passed, 303 s
         note: the deck ran on 65 of the die's 325 windows; --seed draws others
   SIGNOFF PARTIAL tangiero_fa (not signed off): 1 passed; ...

In every draw the GDS also held every wire, via and pin of the database, and the same cells. How far the three draws overlap was not measured, so at most 195 of the 325 windows, and at least 65, have been checked. The SRAMs are black boxes with no layout in every draw.
