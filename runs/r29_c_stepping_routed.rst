C stepping, placement fixed (r29)
=================================

Run r29 is the C stepping's ECO (``make eco_c_gds``) with the placement fix of run r28: each new gate starts at the mean place of the placed cells it connects to, over five rounds. The patch is that of r28 (483 cells added, 288 removed, 0.62% of the 77,680 base instances, spares aside), and the 72 spare groups are the same.

The patch now lies beside the lock unit and the register file, at the north-east corner (``runs/r29_c_placed.png``, the placed database over a faded base). The spare groups are the dots on the 20 um grid.

Route
-----

The ECO routed the 734 changed nets and the nets of the 1,109 base cells within 0.5 um of a new cell in its row, 2,624 nets in all. The first attempt stopped on ``gen_lane[15].u_lane_buffer/capture_low[29]/SE`` (DRT-1231), as in r28, and the second, with that pin's net added, routed 2,625 nets with no router violation in 800 s.

Timing and own checks
---------------------

The ECO's own report on the extracted result, with the B constraints:

.. code-block:: text

   c_stepping at SS: setup WNS 2.2 ps, hold WNS 6.3 ps
   c_stepping at FF: setup WNS 323.7 ps, hold WNS 4.1 ps
   c_stepping: 65 slew and 0 capacitance violations

The worst setup path runs from the core reset's retiming register through the reset tree into the new counter logic (``u_lock/eco_c__1156_`` to ``eco_c__1265_``, five gates after the tree's last buffer), 2.2 ps inside the period. The hold miss of r28 is gone. The 65 nets over 100 ps were not looked at before the run ended.

.. code-block:: text

   CHECK clock_tree_cells: 0 added, 0 removed, 0 clock cells resized, of 11264 cells reached from clk, hclk PASS
   CHECK largest_move: 0.00 um (at most 0 um) PASS
   CHECK changed_share: 0.62% (483 added, 0 resized, of 77680) (at most 1% of the base's instances) PASS
   CHECK clock_insertion_core_clk: 341.6 ps latest, 310.0 ps mean, over 9254 pins (at most 350.0 ps) PASS
   CHECK clock_skew_core_clk: 67.7 ps (at most 80.0 ps) PASS
   CHECK port_register_skew_core_clk: 55.7 ps spread, -31.4 to +24.4 ps about the mean of 310.0 ps, 1038 registers (at most 80.0 ps) PASS
   CHECK reach: 0 of 72951 cells out of reach, worst 18.59 um (u_remap/dec_data\[441\]$_DFF_P_) PASS
   CHECK spare_area: 66.13 um2 of spares, 0.66% of 9975.83 um2 of standard cells (at most 2.0% of the standard cell area) PASS

``make eco_c_check`` (ECO limits against the B database with the spares aside, the B constraints of both modes, targets) and ``make check_spares`` passed on this database. The clock-tree count reached 9,254 core and 162 fabric register pins, three more than the B stepping's, which are the new registers on existing leaves.

Sign-off
--------

``signoff run signoff/tangiero_fa_c.toml`` was started on this database. Before the session's runs ended it had given:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   ERROR equiv        yosys exited with 1: final.v:130032: ERROR: Cannot add cell `\spare_103_3882_tie' because a signal with the same name was already created
   ERROR rtl, structure, crossings   (the same error)
   ERROR rebuilt      (no C views committed yet)

Each spare group's tie net was named like the group's tie cell (``spare_ROW_SITE_tie``), which the netlist writer keeps and Yosys refuses. The net is now named ``spare_ROW_SITE_low`` (``eco/c_spares.tcl``, and the spare check's naming rule), which takes a new ECO run. The other checks had not ended, so this database has no verdict on timing, power, IR drop, DRC or LVS from the sign-off command.

Own scripts that stopped
------------------------

- The scan shift simulation did not compile the netlist written from this database, for the same reason: ``'spare_97_47_tie' has already been declared in this scope``. The chains were therefore not flushed on the C database.
- The floorplan and scan check missed ``9398 scan flops, 72 plain flops besides the reset synchronizer``: the 72 plain flops are the spare flops, which are meant to stay off the chains. The check now sets ``spare_*`` flops aside, and with that it passed on this database (``check_floorplan: all checks met``). It counted 615 to 617 inversions on the core chains and 162 on the fabric chain, two more than the B stepping's 160, which are the two new fabric registers.
