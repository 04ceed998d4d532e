Status acknowledge patch on the development build (r35)
=======================================================

Run r35 applied the status acknowledge patch to each level's routed layout on the development build and signed the patched layouts off. The bases are the final layouts that the release attempt r34 rebuilt from a clean clone (A ``c01db54f``, B ``8e089edc``, grade ``ba04b94b``, C ``5cbf1c96``), copied into the development build. The D base was built again there with the shared metal-only scripts and gave ``75a65a10``, the DEF of run r33, and each patch is ``make status_ack_LEVEL`` (``make LEVEL=tangiero_fa_fast status_ack_tangiero_fa_fast`` for the grade).

.. image:: r35_status_ack_patch.png
   :width: 500px

The A stepping's patch: the changed AND2 in deep pink over the other cells, the new M2 branch between its pins, and the wiring of the inverted fabric reset cut from A in black (``eco/metal_image.py``). The other levels show the same change at the same place.

Cause
-----

In ``fa_cdc`` the fabric-side status acknowledge was cleared by the fabric reset. While the fabric was in reset the acknowledge stayed low, so the core's status request stayed high and its snapshot stayed the one that it loaded as the reset began. At the first ``hclk`` edge after the release the fabric copied that old snapshot, so ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` showed the core as it was before the reset for about a dozen cycles, however long the reset lasted. The bench did not see it, because its status checks skip the field comparison until the image sent at the end of a reset has landed.

The bench patch (``eco/status_ack_bench.patch``, written from the specification) adds to the ``resets`` run, after its core and fabric resets, four fabric resets held while the core loses lock, gains lock, misses one sub-frame, and loses lock 14 ns before the release. ``STATUS``, ``LOCK_COUNT`` and ``MISS_COUNT`` are read back to back from the first ``hclk`` cycle with ``hresetn`` high, and each value must be a state that the lock unit held within the last 60 ns, dated at the ports. The same sequence runs alone as ``+test=fabric_reset_status``. With the released RTL of each register map (1.0, 2.0 and 2.1) the run fails:

.. code-block:: text

   ERROR bench edge 2078: STATUS reads 0013140f in cycle 1 after the fabric reset, expected 00131408: it shows the lock unit as it was 277.2 ns before the read, limit 60 ns
   ERROR bench edge 2081: LOCK_COUNT reads 00010002 in cycle 2 after the fabric reset, expected 00020002: it shows the lock unit as it was 124.5 ns before the read, limit 60 ns
   ERROR bench edge 2083: MISS_COUNT reads 00000000 in cycle 3 after the fabric reset, expected 00000004: it shows the lock unit as it was 281.2 ns before the read, limit 60 ns

With ``eco/status_ack_rtl.patch`` the acknowledge has no reset and follows the synchronized request. The same run passes on every register map, with the first reads 0.0 ns behind the core after the three long resets and 13.2 to 17.2 ns behind after the short one. The new sequence was first a thirteenth bench run, which the sign-off's ``design`` check refused (``bench/runs: 13 runs (at most 12)``), so it joined the ``resets`` run. These were Verilator runs of the bench outside the sign-off, on copies made as ``make status_ack_sources`` makes them.

The patch
---------

In every level the acknowledge's D pin is driven by ``u_cdc/_1526_``, an AND2 of ``u_cdc/status_request_synchronized`` and ``u_cdc/_0524_`` (the inverted fabric reset). ``eco/status_ack.tcl`` finds the gate from the register, checks both inputs by their drivers, and moves pin B to the request's net:

.. code-block:: text

   eco_status_ack: u_cdc/_1526_ takes the request on u_cdc/status_request_synchronized and the inverted fabric reset on B
   eco_status_ack: u_cdc/_1526_/B moves from u_cdc/_0524_ to u_cdc/status_request_synchronized
   eco_status_ack: u_cdc/status_request_synchronized gains u_cdc/_1526_ B, reached from u_cdc/_1526_ A, 0.1 um away
   metal_hold: u_cdc/_0524_: 5 wiring pieces cut for 1 lost pins, 0 branches to route
   eco_status_ack: detailed route left 0 violations, and 0 between a branch and its own net

Two nets change, on V1 to M3 only. The cut removes the M2 and M3 stub of ``u_cdc/_0524_`` that reached pin B with its V1 landing, and the branch adds one M2 wire from pin A to pin B with two V1 landings. ``make check_m1`` finds the M1 mask unchanged in every level (3 allowed landings, all inside the AND2's pins, 0 breaks). The request net's transition at SS rises from 22.7 to 24.7 ps in A, B, C and D, and from 22.2 to 24.2 ps in the grade. Each patch took 7 to 8 minutes at 8 threads, most of it loading and extraction.

Sign-off
--------

Each level's sign-off ran with ``--record`` (``make signoff_LEVEL``), and its own scripts with ``make own_LEVEL``. The ``[frozen]`` figures of every level are 0 cells added, removed, resized or moved and 2 nets rerouted, with the base layers, clock tree, pins, pin order, outline and V4 and above as before the patch. ``equiv`` proves each final netlist against the level's patched RTL synthesized with its settings (``make status_ack_synth_LEVEL``), and ``rtl`` against the patched RTL. The committed abstracts and models pass the sign-off's ``rebuilt`` check against the rebuilt ones. The abstracts are equal byte for byte, and the models differ by at most 0.12% in a table value (compared in run r37).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS
     - Hold at FF
     - Own scripts
   * - A stepping
     - SIGNOFF PASS, 30 checks
     - +117.7 ps
     - +3.9 ps
     - pass
   * - B stepping
     - SIGNOFF PASS, 30 checks
     - +111.6 ps
     - +2.9 ps
     - pass
   * - 1.4 GHz grade
     - SIGNOFF PASS, 30 checks
     - +10.1 ps
     - +2.3 ps
     - pass
   * - C stepping
     - SIGNOFF PASS, 30 checks
     - +32.3 ps
     - +4.0 ps
     - pass
   * - D stepping
     - SIGNOFF PASS, 30 checks
     - +32.3 ps
     - +4.0 ps
     - pass

Every figure equals the release figure of the layout before the patch to 0.1 ps. The record renewed ``runs/signoff.csv``: the synthesized reference netlists have other cell counts (60,648 for A, B and the grade against 61,247, for example), the grade's and D's wire length is 1 um shorter, and the B and C rows lose ``eco_changed_cells_pct``, because those configurations no longer carry the ECO-size goal (their ``[frozen]`` table starts from the layout before the patch). ``make eco_check`` and ``make eco_c_check`` hold the ECO limits on the patched B and C layouts against A and B, with the figures of the B and C ECOs. Mutant survivors are 21, 95 and 97, as before.

Two own scripts failed at first on the patched layouts and were fixed before the passing runs. ``check_floorplan`` and ``check_targets`` of A looked for the floorplan beside the patched database (``build/status_ack/tangiero_fa/2_floorplan.odb does not exist``), and now get ``FLOORPLAN_DB``. ``check_spares_d_fault`` could not write its case log into ``build/spares_d``, which no target created, and now makes that folder. In r33 both folders existed from earlier steps.

DRC: the one window of each level that holds changed wiring, (23, 8) at x 223 to 233 um and y 76 to 85 um, was in no default draw, nor in A's draw with seed 2, which passed. The clips of seeds 3 to 7 were inspected without running the deck, and seed 7 holds the window. ``make drc_draws DRC_SEEDS=7`` then passed on every level (3 of 3 items), and ``scripts/drc_windows.py --changed`` confirms the window checked.

Not checked
-----------

- The bench's general status checks still skip the field comparison until the image sent at the end of a reset has landed, so the first reads after a core reset are compared only by their reset values. The model's alternative status (``status_alt``) also accepts ``miss_run`` at the limit in hunt, where the interface guide says it reads 0. The new sequence is strict on both for the fabric reset.
- The sign-off's ``gatesim`` ran the ``resets`` run, with the new sequence, on each level's netlists. No other gate-level run of it was made.
