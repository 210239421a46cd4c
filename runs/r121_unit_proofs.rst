r121 Proofs of the restructured intake and canonical code unit
==============================================================

Release 1.4 restructured two units for timing alone (record r118). The
intake rebuilds its beat count from the registered beat and loads its end
timer and bank guard one cycle later, so that the literal pins reach no
counter, and it has 10 registers fewer. The canonical code unit keeps each
entry at the width of its length, selects its sums late and takes the
counts at the start of the walk. Until this record, no check in the project
showed either unit equal to release 1.3's, and mutant 106 of release 1.4's
draw (``init_busy`` held at 1 in the load of entry 3) rested on the argument
that ``init_index`` is never 3 outside the walk.

Four targets now answer this, each kept out of ``make ci``. Each takes
release 1.3's unit from its release commit 245f102 (release run r115) with
``git show`` into the build folder, renames its module
(``henc_intake_v1_3``, ``henc_canon_v1_3``) and compares it with the unit in
``rtl/``. Each also plants one small change in a copy and passes only if
that run fails on the assertion named for it, so a crash, a time-out or an
undecided task fails the target. The runs were made on the RTL of release
1.4 (d7f2a01, unchanged since) with SymbiYosys 0.68, Yosys 0.69 with its ABC
and Z3 4.13.3, and the equivalence checker of ``tools/``::

   make intake-proof
   make canon-proof
   make canon-index-proof
   make intake-equiv

.. list-table:: Results
   :header-rows: 1

   * - target
     - task
     - property
     - engine
     - result
     - time
   * - ``intake-proof``
     - equal
     - every output equal at every step (below), with 22 supporting
       invariants
     - ABC ``pdr``, unbounded
     - PASS
     - 4 s
   * -
     - cover
     - a block of one beat, a later block without a page start, a word of
       two beats, a wait on the bank guard, a beat after a second reset,
       ``smp_count`` apart in a reset
     - smtbmc with Z3, 24 steps
     - all reached (steps 5 to 10)
     - 1 s
   * -
     - changed
     - the equal task on a copy whose bank guard loads one count too many
     - ABC ``pdr``
     - FAIL at step 5 on ``bank_guard_lag``, as it must
     - 2 s
   * -
     - changed_outputs
     - the output comparison alone on the same copy
     - ABC ``bmc3``, 24 steps
     - FAIL at step 8 on ``lit_ready_same``, as it must
     - 1 s
   * - ``canon-proof``
     - equal
     - equal fields once a walk has ended (below), with 25 supporting
       invariants
     - ABC ``pdr``, unbounded
     - PASS
     - 4 s
   * -
     - cover
     - a field of length 11 and two symbols of length 5 after a walk, and
       fields that differ in a later walk
     - smtbmc with Z3, 20 steps
     - all reached (steps 14, 14, 15)
     - 4 s
   * -
     - changed
     - the equal task on a copy whose step of two symbols of one length
       adds one
     - ABC ``pdr``
     - FAIL at step 14 on ``entry_equal`` of entry 11, as it must
     - 4 s
   * -
     - changed_outputs
     - the field comparison alone on the same copy
     - ABC ``bmc3``, 24 steps
     - FAIL at step 15 on ``field0_same``, as it must
     - 3 s
   * - ``canon-index-proof``
     - index
     - ``init_busy || init_index != 3`` at every step
     - k-induction, smtbmc with Z3, k = 2
     - PASS
     - 0 s
   * -
     - mutant
     - the unit and mutant 106 give equal fields at every step
     - k-induction, smtbmc with Z3, k = 2
     - PASS
     - 1 s
   * -
     - broken_index
     - the index task on a copy whose reset leaves ``init_index`` at 3
     - as index
     - FAIL at step 0 on ``outside_walk``, as it must
     - 0 s
   * -
     - broken_mutant
     - the field comparison alone, unit and mutant both with that reset
     - smtbmc with Z3, BMC, 12 steps
     - FAIL at step 2 on ``field0_same``, as it must
     - 1 s
   * - ``intake-equiv``
     - four comparisons
     - release 1.4's intake equal to release 1.3's from reset at every
       output but ``smp_count``, under resets of any length
     - the equivalence checker, reset mode
     - PASS (below)
     - 5 s

The whole targets take 8.4, 16.8, 3.1 and 4.6 s. The closing lines::

   intake proof: PASS, release 1.4's intake equals release 1.3's (commit 245f102) at every output from reset, smp_count outside reset
   canon proof: PASS, release 1.4's canonical code unit equals release 1.3's (commit 245f102) in every field taken outside a walk
   canon index proof: PASS, init_index is never 3 outside the walk, and mutant 106 changes no field
   unit equiv: PASS, release 1.4's intake equals release 1.3's from reset at every output but smp_count

.. list-table:: Before and after
   :header-rows: 1

   * - question
     - release 1.4 (r118, r119)
     - this record
   * - intake equal to release 1.3's
     - identical bench and unit bench logs, reasoning
     - proved, unbounded, every output from reset
   * - canonical code unit equal to release 1.3's
     - identical bench and unit bench logs, the reach check, reasoning
     - proved, unbounded, every field taken outside a walk
   * - mutant 106 equivalent
     - argued: ``init_index`` is 2 after a reset and 12 after a walk
     - proved by k-induction

Intake
------

The miter drives both intakes from the same inputs and compares all 14
outputs. No input is constrained but the reset, so the proof holds for
every sequence on the literal port, the engine's inputs and the header and
buffer inputs, those that the interface forbids included. The reset is
asserted at the start and may come again at any step, and each reset lasts
at least two rising edges. That holds in the functional mode: the core
reset leaves its two-stage synchronizer at the second rising edge after
``rst_n`` rises, and the interface asks for ``rst_n`` to stay low for at
least 16 cycles (Further-HENC interface, Resets). ``wr_addr``, ``wr_data``
and ``blk_start`` have no reset and keep their power-up contents until the
first word and the first block start are written. The two units load them
alike, and the proof takes their power-up contents as equal in both.

``lit_ready``, ``smp_valid``, ``wr_valid``, ``ev_literals`` and the three
outputs above are compared at every step. ``smp_byte0``, ``smp_byte1``,
``smp_half``, ``smp_first``, ``smp_page`` and ``smp_last`` are compared
from the third step on, once two reset edges have flushed them, and
``smp_count`` outside reset. The first rising edge of a reset loads ``smp_count`` from
release 1.3's ``index_q``, which has no reset and still holds the count,
while release 1.4's ``index_q`` is already cleared. ``smp_count`` can
therefore differ in a reset cycle, in which ``smp_valid`` is low, and the
cover task reaches that case at step 6.

The supporting invariants state that the units share every register but
three: the beat count equals release 1.4's rebuilt count, and the end timer
and bank guard equal their copies except in the cycle after an ending or
first beat is taken, in which release 1.3's hold 1 and 3 and release 1.4's
pacing and bank rules are blocked by the registered beat.

The equivalence checker in its reset mode (``make intake-equiv``) proves
release 1.4's intake, synthesized alone, equal to its RTL, and release 1.3's
RTL equal to that netlist at every output but ``smp_count``, with resets of
any length and at any time, each with a checked certificate::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming the run starts from a reset, 2 ticks of clk: rst_n=0; ...

With ``smp_count`` compared too, it finds the difference above after a
reset shorter than a clock cycle, which the synchronizer never gives::

   the designs differ at smp_count[1] in frame 12; suspect cell _0533_ (sky130_fd_sc_hd__or3_1)

On the planted bank guard it fails at ``lit_ready`` (frame 16). The target
expects all four outcomes.

Canonical code unit
-------------------

The two units differ in the cycles of a walk: release 1.4 loads every
entry at init with the count of the length below and release 1.3 keeps the
last table's codes in the entries still to be walked, and release 1.4 reads
the counts in the init cycle only, where release 1.3 reads each as the walk
reaches it. The proof therefore holds the counts from the init cycle
through the walk, and compares ``field0`` and ``field1`` at every step that
follows a cycle outside the walk, once a walk has ended since the reset
(a cycle with ``init`` included). The reset comes as in the intake's proof.
Nothing else is constrained: ``step``, the lengths (0 to 15 included) and
the counts between walks are free. The cover task reaches fields that
differ in a second walk at step 15.

An entry of release 1.4 equals the low bits of release 1.3's entry of the
same length once the walk has passed it, and holds the count of the length
below, cut to the entry's width less one, until then. These 21 invariants,
with the walk index and busy flag equal in both and the index within 2 to
11 during a walk, make the comparison inductive, and ABC's ``pdr`` proves it for every cycle after any number of
walks, so no depth has to cover a walk. The first field compared comes at
step 14 (two reset steps, init, ten walk steps, the step after).

The engine holds the counts through the walk in the bench: the reach check
bound into the unit by ``make bench`` and the engine's unit bench fails on
a count that moves during the walk (record r118). This is not proved.

Mutant 106
----------

The mutant's load of entry 3 differs from the unit's only in a cycle with
``init`` low, ``init_busy`` low and ``init_index`` at 3. The exact
invariant is therefore ``init_busy || init_index != 3``, and k-induction
proves it at k = 2 on ``rtl/henc_canon.sv`` from a reset at the start and
at any later step. The mutant task proves the unit and a copy with the
mutation equal in both fields at every step, with the entries and fields
powered up alike (they have no reset), the walk index and busy flag equal,
and the invariant. The copy whose reset leaves ``init_index`` at 3 fails
the invariant at step 0, and there the mutant's fields differ from the
unit's at step 2.

The mutation is written as the records describe it (``init_busy`` held at 1
in the load of entry 3 alone, ``formal/unit_change.py``); the sign-off's own
mutant was not read.

Attempts and tools
------------------

.. list-table:: Runs that did not decide or could not run
   :header-rows: 1

   * - run
     - outcome
   * - equivalence checker, reset mode, intake with every output
     - difference at ``smp_count`` after a reset shorter than a cycle. The
       checker takes no assumption on the inputs beyond held constants and
       no condition on an output, so it cannot state the two-edge reset
       and the open tools prove the whole claim.
   * - equivalence checker, reset mode, canonical code unit
     - difference at ``field0`` in frame 5, after an init in reset with no
       walk. For the same reason it cannot hold the counts through the
       walk or leave out the fields taken before a walk has ended.
   * - equivalence checker with release 1.4's RTL reference as candidate
     - refused (exit 3, ``parameters on an instance``), so the candidate is
       the unit synthesized alone
   * - intake miter, no supporting invariants, ABC ``pdr``
     - time-out at 1,800 s
   * - canonical code miter, k-induction with Z3 at k = 10
     - base case at step 6 after 28 minutes, stopped, while release 1.3's
       entry array was read as a memory
   * - canonical code miter, k-induction with Yices at k = 10
     - base case at step 8 after one minute, stopped
   * - canonical code miter, a failing task with ABC
     - the trace converter stopped on the memory (``AssertionError`` in
       ``aiw2yw``) and the task ended as ERROR; ``memory_map`` after
       ``prep`` mends it, and the Z3 cover then takes 4 s

Not proved
----------

- That the engine holds the counts through every walk, and that it takes
  no field registered in a cycle of a walk (the builder and the expander
  wait 12 cycles after init, the walk takes 10). Both rest on the bench
  and on reading the RTL.
- The test mode, in which ``rst_n`` bypasses the synchronizer and a reset
  can be shorter than two edges. The checker's run covers every output but
  ``smp_count`` there.
- Fields before the first walk after a reset, and ``smp_count`` in a reset
  cycle, which differ or hold power-up contents in both units.
- The proofs read the RTL. The netlists are proved against the RTL by the
  sign-off and ``make final-equiv``, and ``make intake-equiv`` proves only
  the intake's own netlist, synthesized alone.
- The end timer's and header timer's limits (1,023 and 63 cycles) are
  reached by no cover trace, only by the unbounded proof.
