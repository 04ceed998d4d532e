Surviving mutants
=================

The sign-off mutants check plants one fault at a time in the RTL and runs
the eleven bench runs against it. Of the default draw, 27 of 30 mutants
over all modules and 16 of 20 in control logic were caught before the
status lag check below was added, against bars of 26 and 14. Seven survived. One of them now fails
the bench, three are equivalent to the design, and three still stand.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26
   * - Control logic
     - 16 of 20 (80%), 1 proved equivalent
     - 17 of 20 (85%), 1 proved equivalent
     - 14

The bench still takes 1.9 s of processor time for all eleven runs, and
the longest run (``+test=sweep``) takes 0.63 s. Coverage is unchanged at
99.7% of lines and 99.2% of branches, and gate-level simulation passes on
both netlists.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Outcome
   * - 90 (control)
     - ``u_cdc.status_load`` stuck at 1 for the status snapshot
     - Caught by ``+test=sweep`` (status lag check)
   * - 21 (all)
     - Bit 1 of a count inverted at the input of the ``<= 15`` compare
     - Equivalent
   * - 95 (control)
     - ``disarm`` stuck at 0 in the logic of ``u_buffer_ctrl.arm``
     - Equivalent
   * - 99 (control)
     - ``tap_valid`` stuck at 1 in ``stop_hit``
     - Stands, believed equivalent but not proved
   * - 14 (all)
     - ``ce_in`` of the lane 8 SRAM stuck at 1
     - Stands, no effect at the ports
   * - 24 (all)
     - ``pair_pending`` stuck at 1 in the lane 10 write enable
     - Stands, no effect at the ports
   * - 97 (control)
     - Saturation of ``LOCK_COUNT.lost`` removed
     - Stands, needs 65,536 losses of lock

Status lag check (90)
---------------------

With the load enable stuck, the status snapshot follows the core at every
edge instead of holding while the request is high. Simulation has no
metastability, so the only visible effect is that a status read can be
fresher than the crossing allows. The snapshot is loaded as the request
rises, and the fabric sees the request through two synchronizer flops,
copies it into the status image at the next ``hclk`` edge and registers
the read data at the address phase. A read therefore shows a core status
at least three ``hclk`` periods (6 ns) old. With the fault the lag can
drop to about 2.9 ns.

The testbench now records the sideband fields at the ports with the edge
at which the sideband register took them. Every ``STATUS`` read must show
a ``lane``, ``swap``, ``quad_x`` and ``quad_y`` that stood on the sideband
between 60 ns and 6 ns before its address phase. On the clean RTL the
shortest lag seen over all runs lies between 8.5 ns and 10 ns (a bound of
10 ns fails ``+test=sweep`` and ``+test=resets``). The sweep run reads
``STATUS`` while 512 alignment words change the sideband, and catches the
mutant three times.

.. code-block:: text

   ERROR bench edge 1635: STATUS 00221a02 shows a hypothesis that was not on the sideband 60 to 6 ns before the read
   ERROR bench edge 3255: STATUS 00111602 shows a hypothesis that was not on the sideband 60 to 6 ns before the read
   ERROR bench edge 9977: STATUS 00110a02 shows a hypothesis that was not on the sideband 60 to 6 ns before the read
   BENCH FAIL: 3 errors

To see the check fail again, run the mutants check and repeat
``mutants/runs/90.log.cmd`` from its output folder.

Equivalent mutants (21, 95)
---------------------------

Mutant 21 inverts bit 1 of a 7-bit count only where it enters the compare
``count <= 15``. For a 7-bit value that compare is ``count[6:4] == 0``,
which does not read bit 1, so no input can tell the two apart.

Mutant 95 changes only the register ``arm``, because Yosys builds one
multiplexer tree per register. ``arm_delay_1``, ``arm_delay_2``,
``arm_ready`` and ``arm_synced`` still follow ``disarm``. ``arm`` is read
in one place, where a stop command loads ``stop_disarms``. In the design,
``arm`` and the three flags are set together by a start command and
cleared together, so whenever ``arm`` is 0 the flags are 0 too. With the
fault, ``arm`` stays 1 after its arm was used or cancelled, and a later
stop then disarms where the design would not. That disarm finds the flags
already at 0 and only keeps ``arm_synced`` from taking ``sync_hit``.
``arm_synced`` is read only together with ``arm_ready``, and the start
command that must come before ``arm_ready`` loads ``arm_synced`` afresh.
No output can change. The sign-off check's own proof ran out of time on
both mutants.

Mutants that stand
------------------

Mutant 99 lets a pending stop act at an idle cycle of the start tap when
the next word at the tap is the stop word, instead of at the stop word.
Idle tap cycles deliver nothing, so only two things can differ. The first
is a start at the stop word, which the design blocks. It needs a matured
arm synchronized to the stop word, so the new sub-frame must begin at the
stop word, which happens only after a slip from k of 8 or less to k of 9
or more, where the spacing rule blocks the start anyway. The second is the
mapping carried by the idle stages, the armed one instead of the running
one. The lane buffers read it only as the second edge of the last read
window of the old delivery, and in that window each lane selects the same
stored word for the delivered edge under either mapping. The effect on the
lane buffers' later state was not proved. A trial run made 600 slips with
a miss limit of 1 and one to three idle cycles before the missed word,
which put the armed mapping on about 700 idle stages of a running
delivery. The mutant passed every time, so no test was added.

Mutants 14 and 24 make a lane enable its SRAM in every write slot. When no
pair is due, the address is that of the pair whose even word is in the
input register or comes next, and the data is the last completed pair.
That SRAM word holds words from 256 valid words before, which no delivery
still needs, since a word leaves 180 cycles after it enters, and the
pair's own write follows when its odd word enters. The extra reads of 14
are never captured. Nothing changes at the ports. An assertion on the
SRAM pins could catch both, but the sign-off design check forbids a bench
that reaches inside ``dut`` or uses ``bind``, and the mutated and
gate-level netlists are flat, with escaped instance names that the RTL
does not have. The rule that a lane enables its SRAM only for a due write
or read is therefore not checked, and it was not added to the interface
guide.

Mutant 97 shows only at the 65,536th loss of lock. Each loss needs a lock
(117 valid words) and a miss with ``MISS_LIMIT`` at 1, about 175 words in
all, so a run needs at least 11.5 million core cycles (10.2 ms). The
design alone simulates at about 173,000 cycles/s in Verilator, which gives
66 s, against 1.9 s for all runs today. Gate-level simulation runs at
about 2,100 cycles/s, so each of the eight gate-level repeats would take
about 90 minutes, over the 20-minute limit of that check. No run was
added.
