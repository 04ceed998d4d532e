Surviving mutants
=================

The sign-off mutants check plants one fault at a time in the RTL and runs
the bench runs against it. In the first round, 27 of 30 mutants over
all modules and 16 of 20 in control logic were caught before the
status lag check below was added, against bars of 26 and 14. Seven
survived. The status lag check caught one of them, and three are
equivalent to the design. In the second round the SRAM access checks
caught mutants 14 and 24, and a separate long run covers mutant 97.
Mutant 99 is not equivalent. Once the specification had settled the
delivery case that it shows in, a twelfth bench run caught it.

.. list-table::
   :header-rows: 1

   * - Draw
     - First round
     - Status lag check
     - SRAM access checks
     - Forced slip run
     - Bar
   * - All modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 26
   * - Control logic
     - 16 of 20 (80%), 1 proved equivalent
     - 17 of 20 (85%), 1 proved equivalent
     - 17 of 20 (85%), 1 proved equivalent
     - 18 of 20 (90%), 1 proved equivalent
     - 14

The twelve bench runs take 2.5 s of processor time together when they
are repeated one after another, and the forced slip run takes 0.14 s of
that. The eleven took 2.0 s after the SRAM checks and 1.9 s before them.
Apart from the new run the growth comes from the load on the machine,
because the other runs did not change. The sign-off bench check itself
reported 3.3 s on a busier machine, far below its limit of 40 s.
Coverage is unchanged at 99.7% of lines and 99.2% of branches.
Gate-level simulation passes on both netlists with all twelve runs. The
four-state simulations of the RTL and of the synthesized netlist and the
scan shift simulation passed with the SRAM checks. They use neither the
bench nor the reference model, so they were not repeated for the forced
slip run.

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
   * - 14 (all)
     - ``ce_in`` of the lane 8 SRAM stuck at 1
     - Caught by every run (SRAM access checks)
   * - 24 (all)
     - ``pair_pending`` stuck at 1 in the lane 10 write enable
     - Caught by every run (SRAM access checks)
   * - 97 (control)
     - Saturation of ``LOCK_COUNT.lost`` removed
     - Caught by the lock saturation run, outside the sign-off bench
   * - 99 (control)
     - ``tap_valid`` stuck at 1 in ``stop_hit``
     - Caught by ``+test=forced_slip``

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

SRAM access checks (14, 24)
---------------------------

Mutants 14 and 24 make a lane enable its SRAM in every write slot, and
14 in every read slot too. The extra writes land on pairs that no
delivery still needs, so nothing changes at the ports. The SRAM model now
reports each access, with the instance's hierarchical name, to a package
that the testbench compiles, and the testbench checks the rules of the
lane buffer section of the interface guide after every core edge. All
sixteen SRAMs must be enabled at the same edges for the same kind of
access, no SRAM may make the same kind of access at two consecutive
edges, the writes of each SRAM must match the completed pairs, and every
read must be followed by a delivered output word within the 16-cycle
start lead. Accesses are judged only once the core reset has acted, so
the random start of gate-level simulation does not count. On the clean
RTL a read leads its output word by at most 8 cycles in every run.

.. code-block:: text

   14: ERROR bench edge 28: tangiero_fa_tb.dut.gen_lane[8].u_lane_buffer.u_sram.u_macro made 0 writes and 1 reads, tangiero_fa_tb.dut.gen_lane[0].u_lane_buffer.u_sram.u_macro 0 and 0
   14: ERROR bench edge 62: SRAM read at edge 46 serves no output word within 16 edges
   24: ERROR bench edge 29: tangiero_fa_tb.dut.gen_lane[10].u_lane_buffer.u_sram.u_macro made 1 writes and 0 reads, tangiero_fa_tb.dut.gen_lane[0].u_lane_buffer.u_sram.u_macro 0 and 0
   24: ERROR bench edge 1005: tangiero_fa_tb.dut.gen_lane[10].u_lane_buffer.u_sram.u_macro made 489 writes for 488 completed pairs

Both mutants fail all eleven runs. To see the checks fail again, run the
mutants check and repeat ``mutants/runs/14.log.cmd`` or ``24.log.cmd``
from its output folder. The rule against two accesses of one kind at
consecutive edges has not been seen to fail, because no drawn mutant
breaks the alternation of the slots.

Lock saturation run (97)
------------------------

Mutant 97 shows only at the 65,536th loss of lock, at least 11.5 million
core cycles into a run. At gate level that would take about 90 minutes
for each of the eight repeats, so the run stands outside the sign-off
bench. ``scripts/lock_saturation.sh`` builds ``tests/lock_saturation_tb.sv``
with the RTL in Verilator. The testbench sets ``MISS_LIMIT`` to 1, and
after each lock it moves the alignment word to another lane position, so
the next check misses and lock is lost. It reads ``LOCK_COUNT`` and
``MISS_COUNT`` after 65,534 losses and again after 65,541, with the
alignment words stopped so that the counters are quiet. With the option
``--fault tests/cases/lock_count_wrap.sed`` the script applies the mutant
to a copy of the RTL and passes only if the run fails on
``LOCK_COUNT.lost``.

.. code-block:: text

   [13516.6 us] below the limit: 65534 locks, 65534 losses, LOCK_COUNT fffefffe, MISS_COUNT 0000fffe
   [13518.3 us] past the limit: 65541 locks, 65541 losses, LOCK_COUNT ffffffff, MISS_COUNT 0000ffff
   LOCK-SATURATION PASS

   with the fault:
   [13518.3 us] past the limit: 65541 locks, 65541 losses, LOCK_COUNT 0005ffff, MISS_COUNT 0000ffff
   ERROR edge 15206136: LOCK_COUNT.lost 5 after 65541 losses, expected 65535

Each lock and loss takes 232 words, because the moved word is not taken
as the next detection, so a run covers 15.2 million core cycles (13.5 ms).
It takes about 2 minutes on one thread, of which 20 s is the build. The
sign-off mutants check still counts 97 as a survivor, since it runs only
the sign-off bench.

Forced slip run (99)
--------------------

Mutant 99 lets a pending stop act at an idle cycle of the start tap when
the next word at the tap is the stop word, instead of at the stop word.
The stop word can then start a new delivery, which the design blocks with
``~stop_hit``. That needs a matured arm synchronized to the stop word. It
happens after a slip from k of 8 or less to k of 9 or more, where the new
word a is the word whose miss ended lock. ``MISS_LIMIT`` need not be 1.
At a limit of 2 the second miss ends lock, and the new word a is that
second missed word. Without a forced mapping the new lane position is
higher than the old one, and ``spaced`` blocks the start as well. With a
forced mapping the armed and the running mapping have the same lane, so
``spaced`` holds and only ``~stop_hit`` blocks it.

In this case the reference model followed the start rule and expected
sub-frame a, while the design follows the stop rule and delivers nothing
of the sub-frame whose miss ended lock. The specification now says that
the stop rule takes precedence, so delivery begins at a + 58. The model
moves the first sub-frame of a lock by one sub-frame when it begins on
the word whose miss ended the previous lock. Without a forced mapping
this gives the same start as the spacing rule, and the other eleven runs
are unchanged.

``+test=forced_slip`` forces lane 6 and locks eight times, at k of 1 to 8
with ``MISS_LIMIT`` at 1 and 2 in turn. It then moves the alignment word
to k of 9 to 15 at full rate, with one idle cycle just before the missed
word that ends lock. The testbench checks that the new word a is that
missed word and that delivery begins at a + 58. The model checks every
output word, so a word delivered early or missing fails the run. On the
clean RTL delivery resumes at a + 58 in all eight cases.

.. code-block:: text

   clean:  [573.4 ns] forced_slip: miss limit 1, slip k=3 to k=13: delivery from word 437, missed word 379
   clean:  [1369.1 ns] forced_slip: miss limit 2, slip k=3 to k=10: delivery from word 1266, missed word 1208
   clean:  BENCH PASS
   99:     ERROR model edge 588: output word 379 (input word 379 at edge 408) not as expected: no delivery expected
   99:     BENCH FAIL: 10 errors

With ``FORCE`` off, the same run passes both on the unmutated netlist of
the mutants check and with mutant 99 applied, which confirms that only a
forced mapping shows the mutant. To see the run fail again, run the
mutants check and repeat ``mutants/runs/99.log.cmd`` from its output
folder.

Probes of the testbench's own forced-slip checks
------------------------------------------------

The testbench's two own checks in ``+test=forced_slip`` (the new word a
is the missed word; delivery begins at a + 58) compare the model's
segments with the stimulus, not the design's output, which the model
checks word by word. They were probed on copies of the RTL, testbench
and model built with Verilator 5.046 (``verilator --binary --timing``,
the ``tests/icg_cell.sv`` clock-gate model and ``sim/``), with the edits
below, and run with ``+test=forced_slip`` at the default seed:

.. list-table::
   :header-rows: 1

   * - Probe
     - Edit to the copy
     - Result
   * - Mutant 99, model's output check silenced
     - ``tap_valid`` dropped from ``stop_hit`` in ``fa_buffer_ctrl``; the
       model's ``fail`` on an unexpected output word changed to a display
     - BENCH PASS, with 464 displayed output mismatches: the two own checks
       do not see the mutant, the model's word check alone does
   * - Model follows the start rule
     - The model's skip of a sub-frame that begins on the missed word
       removed; the bench's stop at 10 errors raised to 100,000
     - BENCH FAIL: the start-word check fails in all eight cases
       (``delivery after the forced slip starts at word 379, sub-frame word
       379``)
   * - Model's word a one word late
     - ``word_a = i`` for every lane in the model's lock unit; the stop at 10
       errors raised as above
     - BENCH FAIL: the word-a check fails in all eight cases (``sub-frame
       word 380 after the slip, the missed word is 379``), beside the
       start-word check

With the bench's stop at 10 errors in place, the model's word check ends
the second and third probes before the testbench's own checks run, which
is why they were not seen to fail in the mutants check. The two own checks
are therefore checks of the model and the stimulus; a fault in the design
that shifts the start is caught by the model's word check (mutant 99).

