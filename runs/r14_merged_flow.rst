Merged flow code, rebuilt from the floorplan (r14)
==================================================

The extraction and per-corner reports that ``flow/post_route.tcl``, ``flow/final.tcl`` and ``flow/load.tcl`` each carried are now the ``extract_corners`` and ``report_corners`` procedures of ``flow/load.tcl``, and one ``stage`` macro of the Makefile serves the flow stages and the views. A change to ``flow/load.tcl`` changes the stamp of every stage, so run r14 rebuilt the block from the floorplan to GDS with the flow of commit 815aa10 (the synthesized netlist, whose inputs did not change, was kept). It was run to show that the merge moved no result.

Every stage gave the same result as in run r13. The final DEF is byte for byte the one of r13, so the ``gds`` stage found its input unchanged and kept the GDS:

.. code-block:: text

   final: done in 211 s
   gds: inputs unchanged, keeping final.gds
   10_final at SS: setup WNS 117.7 ps, hold WNS 5.9 ps
   10_final at FF: setup WNS 321.4 ps, hold WNS 3.9 ps
   10_final: 0 slew and 0 capacitance violations

The sign-off command then ran on the rebuilt database with the testbench of that moment (``signoff run signoff/tangiero_fa.toml``, not a ``make signoff``), and its ``record`` check held all 20 recorded figures of r13 within 2%:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tangiero_fa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Setup WNS at SS
     - +117.7 ps
     - +117.7 ps
   * - Hold WNS at FF (an estimate, SRAM data pin)
     - +3.9 ps
     - +3.9 ps
   * - Power
     - 130.96 mW
     - 130.96 mW
   * - Cell area
     - 9,842.3 um2
     - 9,842.3 um2
   * - Stage times (detailed route, post-route repair)
     - 969 s, 1,378 s
     - 1,159 s, 1,330 s

The ``goals`` check now includes the outline goal (die area at most 29,918 um2), which the 29,917 um2 die meets. The run was made on a machine shared with other jobs, which explains the longer detailed route.
