r88 Proof of the merge slot writes and by-hand runs of the surviving mutants
============================================================================

Mutant 24 of the release's mutant check clocks the gate of slot 1 of run 2
in the run merge on the inverted core clock, so the slot takes its word at
the falling edge of the cycle in which it is written, half a cycle early.
The reasoning that this changes no output rested on a proof of two runs
that was never kept. ``make merge-proof`` now proves it on the merge at the
design's own size: a presort width of 16, so 16 runs of 3 slots and 15
merge nodes, read from ``rtl/henc_merge.sv``, ``henc_merge_node.sv`` and
``henc_clock_gate.sv`` as they are.

The clock gate cell is a behavioural model written from its function (the
enable is latched while CLK is low, and GCLK is CLK and the latched enable).
Each solver step is half a core clock period (``multiclock on``), so both
edges exist. A script applies the change to a copy of the merge at run time.
The target runs five tasks, each with SymbiYosys 0.68, Yosys 0.69 and Yices
2.7.0, in 3 minutes 40 seconds, and fails unless each gives the result
listed.

.. list-table:: ``make merge-proof``
   :header-rows: 1

   * - task
     - property
     - engine and depth
     - result
     - time
   * - slots
     - no slot's gate is enabled while the slot holds the head of a run
       whose count is not zero, for all 48 slots, with 8 supporting
       invariants a run (return pipeline, count bound, slot distance)
     - k-induction, smtbmc with Yices, 6 steps (3 cycles)
     - PASS
     - 6 s
   * - miter
     - the merge and its changed copy, from the same inputs and reset, give
       equal ``read_cs``, ``read_addr`` and ``leaf_valid`` at every step,
       and equal ``leaf_weight`` and ``leaf_symbol`` at every step where
       ``leaf_valid`` is asserted, with the slots task's invariants and
       lock-step invariants on control, live slot words and live node
       entries
     - k-induction, smtbmc with Yices, 6 steps (3 cycles)
     - PASS
     - 190 s
   * - cover
     - the changed slot is written while its run holds data (step 9), a
       run holds 6 halves (step 15), a leaf is valid (step 17)
     - smtbmc with Yices, 40 steps
     - all reached
     - 9 s
   * - wrong_slots
     - the slots property on a copy whose slot 0 of run 2 is written on
       every push of run 2
     - as slots, 16 steps
     - FAIL at step 9, as it must
     - 5 s
   * - wrong_miter
     - the output comparison alone on the same wrong copy, with leaves in
       runs 2 and 3 only to keep the search short
     - BMC, smtbmc with Yices, 24 steps
     - FAIL at step 15 (``read_cs`` and ``read_addr``: the wrong copy pops
       a different run and asks for word 3 of run 2 first), as it must
     - 10 s

The proof is unbounded: k-induction holds for every cycle after the reset.
The leaf key is compared only while it is valid, because the slot words and
node entries have no reset and start from independent values in the two
copies, and the tree reads ``leaf_weight`` and ``leaf_symbol`` only in a
cycle where it takes a leaf, which needs ``leaf_valid``.

The environment of the merge is held to what the builder gives it. The
reset is asserted at the start and may fall or rise at any step. The inputs
change only at a rising edge or around a reset, as they come from registers
on the core clock. The run lengths change only in a cycle with ``start``,
since the presort writes them in the load pass and has finished before the
engine enters its build phase and starts the tree. ``leaf_pop`` is asserted
only with ``leaf_valid``, since the tree takes a leaf only when it is
valid. ``scan_en`` is low.

Before these tasks, direct searches at the same size did not decide:

.. list-table:: Attempts that did not decide
   :header-rows: 1

   * - check
     - engine
     - where it was stopped
   * - miter, no supporting invariants
     - smtbmc with Yices, BMC
     - step 15 of 30 after 15 minutes
   * - miter, no supporting invariants
     - ABC ``bmc3``
     - step 10 after 20 s and slowing, stopped after 2 minutes
   * - miter, no supporting invariants
     - ABC ``pdr``
     - frame 9 after 8 minutes
   * - slots, no supporting invariants
     - ABC ``pdr``
     - frame 15 after 17 minutes
   * - outputs only, on the wrong copy, every run free
     - smtbmc with Yices, BMC
     - step 15 of 26 after 7 minutes

The first miter induction failed on a node count of 3, which no reachable
state holds; the invariant that no node count is 3 closed it.

``make merge-proof MERGE_CHANGE=slot-enable MERGE_SLOT=0`` puts the wrong
copy in place of the changed one and fails: the miter's induction breaks on
the equality of a live slot word (UNKNOWN), and the target reports the task
as not proved.

Survivors 11, 12 and 105 were run by hand, each on a copy of the RTL outside
the repository with the mutation applied and the RTL's own version of the
changed register kept beside it as a shadow, and the 12 runs of
``scripts/run_bench.sh`` on that copy. Every run passed for each of them.

.. list-table:: By-hand runs, 12 bench runs each
   :header-rows: 1

   * - mutant
     - shadow comparison
   * - 11, ``fetch2_valid`` never reset
     - differs once, in ``both_reset``: from the fall of the core reset at
       149,125 ns, during a build with fetches in flight, to the next rising
       edge 6 ns later, with the tree's phase held at IDLE by the reset (in
       the RTL, ``fetch2_valid`` is read only in the build phase). In
       ``random_start`` the two flops start from different random values
       until the first edge.
   * - 12, the ``BASE`` compare of ``choice_method`` reads as 3
     - differs in 1,253 sampled cycles, always from a BASE cycle through
       COSTS and PICK (985, 134 and 134 cycles), never while
       ``choice_ready`` is high
   * - 105, ``prep_index == r`` stuck at 1, each r from 1 to 10
     - ``rank_limit[r]`` differs only in PREP, for r of 1 to 9, and never in
       any of the 48,162 final-pass cycles; for r of 10 it never differs

What stays unproved: the scan shift mode, where the gate is held open and
the changed slot takes its data at the falling edge; the environment's
assumptions, which are argued from the RTL of the engine, presort and tree
and not proved; run lengths that change while the merge is idle between two
builds, which the environment does not produce; and the delays of the real
clock gate cell. Mutants 11, 12 and 105 have no proof, only the runs above.
