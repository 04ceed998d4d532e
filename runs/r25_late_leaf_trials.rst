Clock-tree trials on the grade's latest leaf (r25)
==================================================

Run r23 missed the insertion limit of 350 ps at SS by 1.7 ps, at the seven registers of one ungated leaf buffer, ``clkbuf_leaf_243_clk_trunk_regs``. Run r25 rebuilt the grade from synthesis to placement on a new development build (9,237 core registers, latest 370.8 ps and mean 336.0 ps at the tree stage's estimate after the early-gate step, with the same latest leaf as r23, 36.6 ps after the mean against r23's 36.5 ps; r23's databases were not on this machine, so they were not compared file by file) and tried changes to that leaf on the tree stage's database, each in its own OpenROAD session, read at the stage's estimate (placement parasitics, clock wires on M5). Nothing was routed.

The leaf and its registers
--------------------------

The leaf (BUFx16f, SLVT) stands at (10.1, 15.1) um in the southwest corner and drives the core reset synchronizer and retiming registers (about (3, 25) um), ``u_remap/dec_valid`` and ``dec_sof`` (about (4, 2) um), ``u_remap/word_sof`` at (43.0, 3.5) um, and one dummy load (``clkload25``, CKINVDCx10) that the tree builder added. It is fed by ``clkbuf_5_0_0_clk_trunk_regs`` at (57.9, 57.2) um, about 90 um away, which also feeds five other leaves. The clock enters at the southwest corner, but the balanced tree starts in the middle of the core, so these registers are reached from the middle.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest register (SS)
     - Skew (SS)
     - Leaf's latest register, by the arrival property
   * - None (the r23 tree)
     - 370.8 ps
     - 45.3 ps
     - 397.7 ps
   * - Leaf taken out, its registers joined to its feeding net (first try of the fix, as run in the tree stage)
     - 379.9 ps (``gen_lane[2]`` SRAM address register)
     - 54.4 ps
     - leaf removed
   * - Dummy load taken out
     - 368.9 ps
     - 43.5 ps
     - 395.5 ps
   * - Leaf moved beside its feeding buffer
     - 396.1 ps
     - 70.6 ps
     - 426.1 ps
   * - Leaf moved and dummy load taken out
     - 380.0 ps
     - 54.5 ps
     - 406.9 ps
   * - Leaf split, the three ``u_remap`` registers on a second leaf beside them
     - 370.3 ps
     - 44.9 ps
     - 397.4 ps
   * - Feeding buffer upsized to BUFx24
     - 374.2 ps
     - 48.7 ps
     - 401.3 ps
   * - Leaf fed one level nearer the root (from ``clknet_3_0_0_clk_trunk_regs``)
     - 354.4 ps
     - 28.9 ps
     - below the five next leaves (380.1 ps and less)

The arrival property counts differently from the stage's report (its figures are higher), so only its order is used here. The mean stayed at 336.0 to 336.1 ps in every trial.

Taking the leaf out moved its 90 um of wire onto the feeding net, which slowed the other five leaves on it by about 9 ps. Feeding the leaf from one level higher takes one buffer out of its path and its long wire off the feeding net, so the other leaves there arrived earlier as well (``clkbuf_leaf_23`` 385.9 to 380.1 ps by the property).

Decision
--------

The grade's clock-tree stage feeds every ungated leaf whose latest register arrives more than 30 ps after the mean one tree level nearer the root (``late_leaf_limit_ps`` in the grade's settings). The next build is run r26.
