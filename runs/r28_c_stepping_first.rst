C stepping, first ECO (r28)
===========================

Run r28 is this machine's first build. It rebuilt the three released levels from an empty ``build/`` (``make eco_gds`` beside ``make gds LEVEL=tangiero_fa_fast``), and then ran the C stepping's ECO (``make eco_c_gds``) on the routed B database twice, both times to a routed database.

Released levels rebuilt
-----------------------

.. code-block:: text

   c01db54f39bcc04c1432c73fdb784ce6  build/flow/10_final.def    (A; release 1.1: c01db54f...)
   8e089edc9f022233045b12181533a5cc  build/eco/b_stepping.def   (B; release 1.1: 8e089edc...)
   ba04b94befbeb9d2b04f28a28842eec6  build/fast/10_final.def    (grade; release 1.1: ba04b94b...)

The patches in ``eco/`` change no file that the released levels build from, and the three DEFs are those of release 1.1 byte for byte. Stage times: A detailed route 1,094 s and route repair 1,374 s, the grade's 1,410 s and 1,678 s side by side, and the B ECO 3,800 s. The clock arrivals of the integration notes and the grade's hold-cell figures of the specification were read from these databases.

Patch
-----

The cone walk of ``eco/c_patch.py`` on the synthesized C netlist gave 56 registers (53 in the base, 3 new), 480 gates and 100 leaves, with the cones cut at ``core_reset`` and ``fabric_reset``. The ECO found 454 gates in the old cones and swept 288 of them. The others still drive other logic.

.. code-block:: text

   eco_c: new register u_regs/image\[23\]$_SDFF_PP0_ on clknet_4_13__leaf_hclk, ahead of u_regs/image\[22\]$_SDFF_PP0_ in its chain
   eco_c: new register u_cdc/config_snapshot\[23\]$_DFFE_PP_ on clknet_4_1__leaf_hclk, ahead of u_cdc/config_snapshot\[22\]$_DFFE_PP_ in its chain
   eco_c: new register u_cdc/cfg_image\[23\]$_SDFF_PP0_ on clknet_leaf_183_clk_trunk_regs, ahead of u_cdc/cfg_image\[22\]$_SDFFE_PP0P_ in its chain
   eco_c: 483 cells added and 288 removed, spares aside, against 77680 base instances (0.62%)

The spare check on the routed database:

.. code-block:: text

   CHECK groups_complete: 72 complete of 72 groups (every group holds inv, buf, nand2, nor2, aoi21, xor2, dff, tie) PASS
   CHECK reach: 0 of 72951 cells out of reach, worst 18.59 um (u_remap/dec_data\[441\]$_DFF_P_) (every standard cell within 20.0 um of a complete group) PASS
   CHECK spare_area: 66.13 um2 of spares, 0.66% of 9975.83 um2 of standard cells (at most 2.0% of the standard cell area) PASS
   check_spares: PASS, all 9 checks met

Route
-----

The first ECO routed the 734 nets whose pins changed. Each of three attempts stopped after about 14 minutes on a pin without an access point (DRT-1231), each time on a lane-buffer flop beside a spare group in a full SRAM channel (``gen_lane[9].u_lane_buffer/low_word[15]/D``, then ``gen_lane[15].u_lane_buffer/capture_low[29]/SE``). The run was stopped, and the ECO now also reroutes every net of a base cell within 0.5 um of a new cell in its row (1,549 cells, 3,562 nets). The second ECO stopped once more on ``capture_low[29]/SE``, which lies in the next row, and its second attempt routed with no router violation in 945 s.

Timing
------

The routed and extracted result missed setup badly:

.. code-block:: text

   c_stepping at SS: setup WNS -792.3 ps, hold WNS 10.5 ps
   c_stepping at FF: setup WNS 0.9 ps, hold WNS -1.2 ps

   u_lock/lost[10]$_SDFFE_PP0P_/QN   162.2   (SDFHx1)
   u_lock/eco_c__0858_/Y             166.1   (INVx1)
   u_lock/eco_c__1232_/Y             232.2   (NAND2x1)
   ...
   -792.3   slack (VIOLATED)

The layout picture (``runs/r28_c_first_eco.png``) shows the cause: the new gates lie spread over the crossbar and the lane channels, far from the lock unit and the register file. Each new gate started at the mean place of the cells it connects to, and that mean counted new gates that had not been placed yet, at the origin, so chains of new gates were drawn toward the south-west. The sign-off was not run on this database.

The FF hold miss of -1.2 ps is on base paths (``u_remap/dec_data[353]`` to a scan input, an SRAM data pin) whose nets were rerouted beside new cells, so the C stepping needs a hold pass on the routed database as the B stepping had.

Fixes for the next run
----------------------

- Start each new gate only from placed cells, over five rounds (``eco/c_stepping.tcl``).
- A repair of the patch with every base cell held (``repair_design`` and ``repair_timing`` with dont-touch on the base) was tried and stopped: ``repair_design`` cannot buffer a net with a held load pin (RSZ-3006), and it walks all 74,569 nets. It is not in the ECO.
- The ECO's make recipe went on to the route when the patch script failed. It now stops.
