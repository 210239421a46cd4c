r97 Coverage, mutants and the merge proof on the release 1.1 RTL
================================================================

Release 1.1 rewrites the builder's presort and merge (commit aaf6a77). The
presort sorts each run as its pairs arrive, and the merge keeps two head
words a run instead of three. The sign-off draws its mutants from the text
of each expression, so the draw moved with the RTL. This record gives the
coverage and mutant checks on that RTL, the by-hand runs of the four
survivors and the merge proof brought to the two-slot merge.

The checks ran as ``signoff run signoff/henc.toml --only coverage,mutants
-j 4`` on commit aaf6a77, with the testbench's 12 runs and no other bench.

::

   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 313 s
   lines     100 % (at least 90), 1896 of 1896 covered
   branches  99.88 % (at least 90), 829 of 830 covered; not rtl/henc_ahb_slave.sv:108 (cond_else)
   all       90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table:: Release 1.0.1 against release 1.1
   :header-rows: 1

   * - figure
     - 1.0.1 (r94)
     - 1.1 (r97)
   * - lines
     - 99.8%
     - 100% (1,896 of 1,896)
   * - branches
     - 99.5%
     - 99.88% (829 of 830)
   * - mutants, all
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - survivors
     - 11, 12, 24, 105
     - 10, 11, 24, 105

The one branch not reached is the else arm of ``state_next = core_up ?
WAIT : ERR1`` in the bus slave's ``WDATA`` state. It needs the core reset
to take the core down in the one bus cycle between a write's address and
data phases. That code is not new in release 1.1. The check counts no code
that the presort width of 16 switches off, such as the presort's odd-width
and fill branches. The engine unit bench runs those at widths 11 and 24.

The survivors are the same four changes as in release 1.0.1 (record r88)
under new numbers: 10 was 11 and 11 was 12, while 24 and 105 keep theirs.

.. list-table:: Survivors of the release 1.1 draw
   :header-rows: 1

   * - mutant
     - change
   * - 10
     - ``rtl/henc_tree.sv:165``: ``fetch2_valid`` is never reset
   * - 11
     - ``rtl/henc_scorer.sv:217``: bit 0 of the ``BASE`` constant inverted
       in the case that loads ``choice_method``
   * - 24
     - ``rtl/henc_clock_gate.sv:10``: the gate of slot 1 of run 2 in the
       merge clocked on the inverted core clock
   * - 105
     - ``rtl/henc_tree.sv:453``: ``prep_index == 4'(r)`` stuck at 1 in the
       logic of ``rank_limit``

By-hand runs
------------

Each survivor was applied to a copy of the RTL in the build folder, with
the RTL's own version of the changed register kept beside it as a shadow
and compared 1 ps after each rising clock edge (after both edges for 10 and
24). The change was picked at run time
from a file, so one build served every survivor and the RTL itself. A port
trace module, bound to ``henc`` in the same build, wrote every change of
every output port with its time. The 12 runs of ``scripts/run_bench.sh``
ran on the copy through ``RTL_FILES``, then ``scripts/run_unit_engine.sh``
(25 stimuli at widths 16, 8, 11, 24 and 32) ran on the same copy.

With no change picked, the copy's port traces equal those of the unchanged
RTL in all 12 runs. As a control, the change of mutant 9 (bit 0 of
``fetched`` stuck at 0 after its increment), applied to run 2 alone,
changed the port traces of 11 runs and failed 8.

.. list-table:: By-hand runs on the release 1.1 RTL
   :header-rows: 1

   * - mutant
     - 12 bench runs
     - engine unit bench, 125 runs
     - first difference inside
   * - 10
     - all pass, port traces equal, ``fetch2_valid`` never differs
     - all pass, never differs
     - none in these runs; directed resets below
   * - 11
     - all pass, port traces equal
     - all pass
     - ``choice_method`` in 1,275 cycles (1,001 in ``BASE``, 137 in
       ``COSTS``, 137 in ``PICK``), never while ``choice_ready`` is high
   * - 24
     - all pass, port traces equal
     - all pass
     - slot 1 of run 2, for the half cycle after a write (203 half cycles
       over 205 writes, 209 with ``random_start``), never while it holds the
       head of a run with data
   * - 105, each r from 1 to 10, and all at once
     - all pass, port traces equal
     - all pass (all at once)
     - ``rank_limit`` only in ``PREP``, and in none of the 48,180
       final-pass cycles of the bench runs or the 218,240 of the unit
       bench; with r of 10 it never differs

In ``random_start`` the shadows of 24 and 105 start from other random
values than the registers they shadow, and differ until the first write
after the reset (84 half cycles for 24, 512 cycles for 105). Those samples
are counted apart in the table.

No bench run of release 1.1 resets the core while ``fetch2_valid`` is set,
so mutant 10 changes nothing at all in them (in release 1.0.1 it
differed once, in ``both_reset``). A directed sweep in the engine unit bench
reached it. The synthetic stimulus of seed 4 ran with its mid-run core
reset at every seventh cycle from 300, and the first six of 207 resets that
fell while ``fetch2_valid`` was set (cycles 1609, 1707, 1714, 1728, 1735 and
1742) each show one difference. ``fetch2_valid`` stays set from the fall
of the reset to the next rising edge, with the tree's phase already at
``IDLE``. The checker passes all 33 blocks in each of these runs.

Why no output sees them
-----------------------

Mutant 10. ``fetch2_valid`` is read only in the ``BUILD`` phase (the
window update and the count of nodes in flight), and the reset puts the
phase at ``IDLE`` at once. The first rising edge during or after the reset
loads ``fetch1_valid``, which the reset holds at 0, and the phase cannot
reach ``BUILD`` before that edge. This also holds in test mode, where the
reset pins bypass the synchronizers and a reset can be shorter than a
clock period.

Mutant 11. The changed case item matches ``COSTS`` instead of ``BASE``, so
``choice_method`` is also loaded in every ``BASE`` cycle, with the costs of
the block before. ``PICK`` loads the right value at the same edge that
raises ``choice_ready``. Every reader qualifies ``choice_method`` with
``choice_ready`` or ``choice_valid`` (the engine's use and insert, the
header's queue, the sequencer's job queue). The statistics register it as
``ev_method`` and then ``method_step`` in every cycle, but the counters step
only with the choice event, which arrives two cycles behind
``choice_valid`` together with the method of that cycle.

Mutant 24. ``read_data`` comes from a register on the rising edge, so the
slot takes the same word at the falling edge of the push cycle, half a
cycle early. The slot is read in that half cycle only if it holds the head
of a run with data, and the slots task below proves that no slot is
written then. While a run is empty, its head comes straight from
``read_data``, so a write into its read slot is not read in that cycle.

Mutant 105. In ``PREP`` every ``rank_limit`` below ``prep_index`` is loaded
each cycle from the next level's value, which is still wrong or not yet
final. Each level is right from the cycle after ``prep_index`` passes it,
and ``PREP`` ends at level 1. The final pass, the only reader, starts after
the tree's done pulse, which follows ``PREP``.

Merge proof at two slots
------------------------

``make merge-proof`` now reads the two-slot merge. The slot gate pattern
of the changed copy takes the one-bit slot index, the count bound of a run
and the cover's full run are 2 x ``SLOTS`` halves (4), and the miter's copy
of ``SLOTS`` is 2. The supporting invariants are otherwise unchanged, and
none had to be added. The five tasks took 2 minutes 33 seconds with
SymbiYosys 0.68, Yosys 0.69 and Yices 2.7.0.

.. list-table:: ``make merge-proof`` on the two-slot merge
   :header-rows: 1

   * - task
     - result
     - time
   * - slots (k-induction, 6 steps)
     - PASS
     - 5 s
   * - miter (k-induction, 6 steps)
     - PASS
     - 128 s
   * - cover (40 steps)
     - changed slot written while its run holds data at step 9, a run
       holding 4 halves at step 13, a valid leaf at step 15
     - 6 s
   * - wrong_slots (slot 0 of run 2 written on every push)
     - FAIL at step 9, as it must
     - 5 s
   * - wrong_miter (same wrong copy, leaves in runs 2 and 3 only)
     - FAIL at step 15 on ``read_cs`` and ``read_addr``, as it must
     - 8 s

In the wrong copy's counterexample, run 2 holds 17 words and run 3 one. The
wrong slot 0 gives run 2 another head key, so its merge node takes a leaf of
run 2 where the merge takes run 3's. Run 2 then holds 2 halves against 3,
and the wrong copy asks for its third word (address 18) in a cycle where
the merge asks for none.

``make merge-proof MERGE_CHANGE=slot-enable MERGE_SLOT=0`` puts that wrong
copy in place of the changed one, and the target fails. The miter's
induction breaks on the equality of a live slot word (UNKNOWN, 93 s).

What was not run
----------------

No new bench was written. None of the four changes an output port in any
run, and the reasoning above finds no input that lets one do so, so no bench
can catch them. The mutants check was therefore not rerun. Mutants 10, 11
and 105 have no proof, only these runs. The merge proof keeps its input
assumptions of record r88 and does not cover scan shift, in which the
changed slot takes its data at the falling edge. The stream and control unit
benches were not run on the copy, since they do not compile the tree,
scorer or merge. The copy and its scripts stayed in the build folder and are
not committed. No whole sign-off was run.
