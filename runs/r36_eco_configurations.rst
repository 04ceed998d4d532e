ECO sign-off configurations (r36)
=================================

Run r36 signed off the B, C and D ECOs again against their own bases, on the development build, with the layouts before the status acknowledge patch.

Cause
-----

With the status acknowledge patch (run r35) the configurations of the B, C and D steppings were made into configurations of the patch alone. Their ``[frozen]`` tables started from each level's layout before the patch, and the B and C ECO-size goals were dropped. So no sign-off held the B timing ECO against the A layout, the C functional ECO against the B layout or the D metal-only revision against the C layout, and nothing held the D stepping's base layers and V4 and above to the C stepping's.

Fix
---

Each ECO has its own configuration again, on the layout that the ECO builds before the patch, with the ``[frozen]`` table and the targets of its release:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - ``[frozen]`` start and kept items
     - Goal
   * - ``tangiero_fa_b_eco``
     - ``build/eco/b_stepping``
     - A layout: logic, pins, pin order, outline, clock tree (``*_gate.u_icg`` excepted)
     - ``eco_changed_cells_pct`` at most 3
   * - ``tangiero_fa_c_eco``
     - ``build/eco_c/c_stepping``
     - B layout: pins, pin order, outline
     - ``eco_changed_cells_pct`` at most 1, the 576 spares aside
   * - ``tangiero_fa_d_eco``
     - ``build/eco_d/d_stepping``
     - C layout: base layers, clock tree, pins, pin order, outline, V4 to M9
     - none

Their design files (``designs/tangiero_fa_b_eco.json`` and so on) list the RTL, bench and model before the patch, the released files for B and the copies under ``build/c`` and ``build/d`` for C and D, and ``files.synth`` is the ECO's own reference netlist. They carry no views, which come from each level's patched layout. The level configurations are unchanged and hold each patched layout against the layout before the patch. ``make signoff`` runs all eight configurations, each ECO's with its own checks on its own layout (``make eco_check``, ``make eco_c_check`` with ``make check_spares``, ``make eco_d_check`` with ``make check_m1``, ``make check_m1_fault`` and ``make check_spares_d``).

Results
-------

``make signoff SIGNOFF_LEVELS='tangiero_fa_b_eco tangiero_fa_c_eco tangiero_fa_d_eco' SIGNOFF_ARGS=--record``, with every layout kept from run r35's build (DEFs ``8e089edc``, ``5cbf1c96`` and ``75a65a10``):

.. code-block:: text

   SIGNOFF PASS tangiero_fa_c_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tangiero_fa_b_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tangiero_fa_d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: the own scripts of tangiero_fa_b_eco passed
   signoff: the own scripts of tangiero_fa_c_eco passed
   signoff: the own scripts of tangiero_fa_d_eco passed

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``frozen``
     - Cells added, removed, resized, moved; nets rerouted
     - ECO size
     - Setup at SS, hold at FF
   * - ``tangiero_fa_b_eco``
     - 6 of 6 items (7 clock gates excepted)
     - 1,123, 0, 213, 83; 2,802
     - 1.87% (at most 3)
     - +111.6 ps, +2.9 ps
   * - ``tangiero_fa_c_eco``
     - 3 of 3 items
     - 1,089, 288, 0, 0; 2,620
     - 0.71% spares aside (at most 1)
     - +32.3 ps, +4.0 ps
   * - ``tangiero_fa_d_eco``
     - 15 of 15 items
     - 0, 0, 0, 0; 17
     - not applicable
     - +32.3 ps, +4.0 ps

Every figure is that of release 1.2 for B and C and of run r33 for D. The own ECO checks gave the same: largest B move 3.19 um, 1.75% changed by the own count, 7 clock gates resized and no clock cell added; C 0.66% by the own count, no base cell moved, three registers on existing clock leaves; D's M1 against C with 208,636 shapes equal and 32 landings inside pins, and the M1 fault case failed on its stub, as it must. Mutants: 29 of 30 caught on each RTL, survivors 21, 95 and 97 as before. The record renewed ``runs/signoff.csv`` with 19 figures each for B and C and 18 for D.

Three sign-offs side by side took up to 46 GB of the machine's 47 (sampled every 20 s with ``free``), with their own scripts beside them. ``make signoff`` therefore now runs at most three sign-offs at a time, and the own-script lists two at a time beside them.

Not checked
-----------

- The run started from the working tree before commit 7f25bb9, in which the C ECO's list also ran ``make check_spares_fault`` on the C layout (it failed the check on the incomplete group, as it must). The committed list leaves that fault case to the C level, since both would write one file.
- The level configurations were not run again here, as nothing that they read changed. Their own-script lists lost only the D stepping's M1 comparison against C and its fault case, which moved to ``tangiero_fa_d_eco``. Their last runs are r35's, and the release run that follows runs all eight.
