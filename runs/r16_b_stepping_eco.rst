B-stepping ECO, first complete run (r16)
========================================

Run r16 ran the ECO stage (``make eco``, ``eco/b_stepping.tcl`` and ``eco/b_stepping_route.tcl`` as committed with this record) on a copy of the routed A database. That database is the one of runs r13 to r15, which all gave the same DEF. The B figures are 10 ps of hold uncertainty and a 100 ps transition limit, read after the A constraints from ``eco/b_stepping.sdc``.

Method
------

The stage makes two passes, slew and then hold. Each pass loads the database of the one before, upsizes the drivers of nets over the transition limit (at the larger drives of the same function and threshold voltage, only where the inputs stay within their limits), buffers what upsizing cannot mend with ``repair_design``, repairs hold with HB delay cells to 5 ps over the uncertainty, and legalizes only the new and resized cells with every other instance locked. It then removes the wires of the nets whose pins changed or moved and routes those nets beside the kept wires.

The router stopped in its first passes on three pins without an access point (DRT-1231), on nets that the ECO had not touched: ``gen_lane[10].u_lane_buffer/previous_high[12]/SE``, ``gen_lane[5].u_lane_buffer/select[0]/D`` and ``gen_lane[15].u_lane_buffer/capture_low[29]/SE``. Each stop costs a first pass of about six minutes. The stage then removes those nets' wires too and routes again in a new process, and with the three nets added the route of the changed nets ended clean. A route of the whole block from its guides is kept as the last resort, but it was not needed. Routing beside the kept wires took at most 11.9 GB on 8 threads, not the 26 GB of the earlier attempt.

.. code-block:: text

   eco: 493 instances added and 211 resized since the base, 0.92% of 76557, largest move 3.19 um
   eco: 1313 nets rerouted, 0 router violations left
   b_stepping_slew at FF: setup WNS 323.7 ps, hold WNS -8.5 ps
   b_stepping_slew: 19 slew and 0 capacitance violations
   eco: 1119 instances added and 213 resized since the base, 1.74% of 76557, largest move 3.19 um
   eco: 1257 nets rerouted, 0 router violations left
   b_stepping at SS: setup WNS 111.6 ps, hold WNS 6.4 ps
   b_stepping at FF: setup WNS 323.7 ps, hold WNS -0.6 ps
   b_stepping: 0 slew and 0 capacitance violations

The project's own ECO check on the result:

.. code-block:: text

   CHECK macros_fixed: 0 of 16 macros changed (no macro moved, turned, added or removed) PASS
   CHECK clock_tree_cells: 0 added, 0 removed, 37 resized, of 11264 cells reached from clk, hclk (...) PASS
   CHECK largest_move: 3.19 um (at most 5.0 um) PASS
   CHECK changed_share: 1.74% (1119 added, 213 resized, of 76557) (at most 3.0% of the base's instances) PASS

.. image:: r16_eco.png
   :width: 600px

Cells that the ECO added (magenta) and resized (black) over the faded A placement.

Each item of the ECO check was seen to fail on a damaged copy of the r16 database, made by a scratch script outside the repository: a macro moved (``macros_fixed: 1 of 16 macros changed ... MISS``), a clock buffer added (``clock_tree_cells: 1 added ... MISS``) and a cell moved by 6 um (``largest_move: 6.00 um ... MISS``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, B constraints
     - A database
     - After the slew pass
     - After the hold pass
   * - Setup WNS at SS / FF
     - +117.7 / +321.4 ps
     - +111.6 / +323.7 ps
     - +111.6 / +323.7 ps
   * - Hold WNS at SS / FF
     - +0.9 / -1.1 ps
     - -0.5 / -8.5 ps
     - +6.4 / -0.6 ps
   * - Nets over 100 ps (pins over it)
     - 248 (1,187)
     - 19
     - 0
   * - Instances added / resized
     - 
     - 493 / 211
     - 1,119 / 213 (1.74%)
   * - Nets rerouted
     - 
     - 1,313
     - 1,257
   * - Largest move of an A cell
     - 
     - 3.19 um
     - 3.19 um
   * - Run time, peak memory
     - 
     - 
     - 47 min in all, 12.7 GB

Outcome and next step
---------------------

The B stepping is not signed off. After the hold pass, hold still misses by 0.6 ps at FF, because the new route of the changed nets takes back part of the 5 ps margin, and the sign-off command was not run on this database. Seven clock gates were resized (ICGx1 to ICGx2) by the slew pass; clock buffers may be resized, but the ``[frozen]`` table keeps the clock tree, so it must be confirmed that the command counts a resize as a change of the tree. The next run should repair hold once more on the extracted result of the hold pass, as the A stepping's post-route stage does, and then run ``signoff run signoff/tangiero_fa_b.toml``.

The stage added 1,332 changed instances, against 274 in the repair count on the A database. The count repairs to zero margin and with estimated wires of the new cells, while the stage repairs to 5 ps over the uncertainty and 5% under the transition limit after routing. Not measured here: the B sign-off, the B views and their timing models.
