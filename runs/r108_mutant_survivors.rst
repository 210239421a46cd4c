r108 Survivors of the seed-2 mutant draw
========================================

The sign-off draws a second set of mutants with ``--seed 2``. On the RTL of
release 1.2 that draw passed its bars but left seven survivors outside the
SRAM wrapper. This record answers each one: three now fail a bench run,
one is proved to change no output of the merge, and three are argued
to change no output port under the interface's rules and were run by hand.

The draw
--------

The seed-2 draw ran on commit de2bd17, the bus slave with ``REVISION`` at
0x00C, and again on commit 98a4338 with the new bench blocks. The default
draw, with the bench check, ran on 98a4338::

   signoff run signoff/henc.toml --only mutants --seed 2 -j 4 --out build/signoff/mutants_seed2
   signoff run signoff/henc.toml --only bench,mutants -j 4 --out build/signoff/mutants_default

The bench of de2bd17 still expects ERROR at 0x00C, so its ``bus`` run fails
with no mutant on, and the first seed-2 draw stopped there::

   error run: with no mutant on, run test=bus,seed=7 of henc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR bus cycle 521:  read 00c size 2 trans 2: expected ERROR, seen OKAY

Every sign-off run in this record was therefore made with an uncommitted
change to the bench. It reads 0x00C as a read-only register that answers
0x00010201 with no wait state, and puts 0x038 in its place in the list of
unmapped addresses. That change is not part of these commits, and the
bench's own tests of ``REVISION`` are not covered here.

The bus slave's new text moved its part of the draw. Two of its mutants
(25 and 94 before) gave way to two new ones (0 and 92), and both are
caught. Every other mutant is the same change as in the earlier run of the
draw. Numbers 0 to 24 of the ``all`` draw moved up by one, so the survivors
7 and 12 are now 8 and 13, while 26, 32, 108, 110 and 111 keep theirs.
Mutant 99 now hangs a run instead of failing one, which also counts as
caught.

Survivors and answers
---------------------

.. list-table:: The seven survivors (numbers of this draw, the earlier run's in parentheses)
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - test or argument
   * - 8 (7)
     - ``rtl/henc_merge_node.sv:30``: ``!finished`` stuck at 1 in ``fire``
       of merge node 15
     - no output change, proved on the merge
     - ``make merge-node-proof``, and by-hand runs
   * - 13 (12)
     - ``rtl/henc_scorer.sv:224``: the ``COSTS`` match inverted for
       ``full_cost``
     - no output change, argued
     - reasoning below, and by-hand runs
   * - 26
     - ``rtl/henc_sequencer.sv:108``: bit 1 of ``load_hold - 2'd1``
       inverted
     - no output change, argued
     - reasoning below, and by-hand runs
   * - 32
     - ``rtl/henc_merge.sv:221``: bit 29 of slot 1 of merge run 10 stuck
       at 0
     - caught by ``modes``
     - symbol A3 of weight 300 as the fourth entry of run 10
   * - 108
     - ``rtl/henc_intake.sv:259``: ``smp_valid`` never reset
     - no output change under the interface's reset rule, argued; a reset
       pulse shorter than a clock period in test mode shows it
     - reasoning below, by-hand runs and a probe
   * - 110
     - ``rtl/henc_tree.sv:441``: the ``limit_depth`` match stuck at 0; in
       the netlist that the sign-off reads it disables the ``LIMIT`` write
       of ``depth[7]`` alone
     - caught by ``modes``
     - a chain of depths 1 to 7 over a 12-deep subtree
   * - 111
     - ``rtl/henc_header.sv:337``: ``read_index == 6'd7`` stuck at 0 in
       ``issue_last``
     - caught by ``modes`` (the run hangs)
     - one block twice under ``MODE`` 6

New bench blocks
----------------

The bench has its 12 runs, the most that the sign-off takes, so the new
blocks go at the end of the ``modes`` run as one more task. Each block is
built from its symbol counts, and the bench checks its reference table and
the method that the block was coded with:

- A chain of seven symbols with 17, 33, 50, 83, 133, 216 and 350 samples
  over 32 symbols of weight 1 gives a tree with one leaf at each depth from
  1 to 7 and 32 at depth 12. The length limit takes its first leaf from
  depth 7 and its last from depth 6, and the block is coded full under
  ``MODE`` 4.
- Symbol A3 with 300 samples, beside A0 to A2 of weight 1 and three other
  symbols, is the fourth entry of merge run 10, so its weight is read from
  the high half of the run's second slot. Its reference length is 1.
- The same 700-literal block twice under ``MODE`` 6 makes the second a patch
  of the first one's table with no length changed, whose header ends after
  its map.

Each block was seen to fail with its mutant and to pass without it, on the
sign-off's own mutated bench rebuilt from this bench, run with
``+signoff_mutant=N``:

.. list-table:: ``modes`` run, seed 8
   :header-rows: 1

   * - mutant
     - verdict
     - first error
   * - none
     - BENCH PASS
     -
   * - 32
     - BENCH FAIL
     - ``block 28 new table symbol 65: expected length 2, seen 1``
   * - 110
     - BENCH FAIL
     - ``block 27 does not decode: literal 0 has no code``
   * - 111
     - BENCH FAIL
     - ``no progress for 20000 cycles: 0 beats queued, 31 blocks ended, 30 left``

The ``modes`` run grows from 35,347 to 42,151 cycles. The 12 runs take
13.1 s together in the sign-off's bench check, against its limit of 40 s.

Counts
------

.. list-table:: Before and after the new blocks
   :header-rows: 1

   * - draw
     - before (de2bd17)
     - after (98a4338)
   * - seed 2, all
     - 26 of 30; survivors 8, 13, 26, 32
     - 27 of 30 (90%); survivors 8, 13, 26
   * - seed 2, control
     - 17 of 20; survivors 108, 110, 111
     - 19 of 20 (95%); survivor 108
   * - default, all
     - not run; 27 of 30 at release 1.2 (r106)
     - 27 of 30 (2 proved equivalent, 1 set aside); survivors 9, 10, 25
   * - default, control
     - not run; 19 of 20 at release 1.2 (r106)
     - 19 of 20; survivor 106

No run fails with no mutant on in either draw. The default draw leaves the
four survivors that r97 explains. A coverage check on the same tree gave
100% of 1,894 lines and 99.64% of 834 branches.

Mutant 8: proof on the merge
----------------------------

``make merge-node-proof`` builds a miter of the merge against a copy whose
node 15 fires on after its end key, at the design's 16 runs of 2 slots,
under the input environment of record r88. It proves by k-induction (6
steps, 215 s with SymbiYosys 0.68, Yosys 0.69 and Yices 2.7.0) that
``read_cs``, ``read_addr``, ``leaf_valid`` and the valid leaf key stay
equal. The node invariants of the slot proof hold for every other node.
For node 15 they allow one more end key once the node has finished: the
last entry of a finished node is the end key, and both of its runs stay
used up until the next start. A wrong copy whose node 9 takes the larger
key fails at step 11 on ``read_cs`` and ``read_addr`` (7 s), as it must.
``make merge-proof``, which reads the same miter, still passes all five of
its tasks.

Why no output sees 13, 26 and 108
---------------------------------

Mutant 13 loads ``full_cost`` in every step but ``COSTS``, so in ``PICK``,
its only reader, it holds the value of the last ``BASE`` cycle. Its one
input, ``table_sum``, changes only with the final pass's products or at a
load start. The scorer enters ``BASE`` on the engine's ``final_done``,
which waits for ``length_valid`` to fall, and the engine stays in its
choose phase until ``choice_ready``, so neither happens between ``BASE``
and ``PICK``.

Mutant 26 shortens the sequencer's hold after a load from 3, 2, 1 to 3
alone. The hold only gates ``load_go``, and the two cycles in which it
reads 0 early come two and three cycles after ``load_go``. By then the
engine has left ``IDLE`` for its load pass, which lasts over 128 cycles, so
``eng_idle`` is low and ``load_go`` stays low either way.

Mutant 108 leaves ``smp_valid`` set from the fall of the core reset to the
next rising edge of ``clk``, which loads it from ``take_q``, held at 0 by
the reset. Every register that reads ``smp_valid`` and has a reset is held
by the same core reset in that window. Those without one (the sequencer's
``held_start``, the histogram's ``page_meta`` and ``count_meta``) are
written again by the first block after the reset before they are read. A
reset that spans a rising edge therefore hides the change. With
``test_mode`` low the synchronizer releases the core reset only at the
second rising edge after ``rst_n`` rises, and with ``test_mode`` high the
interface still requires ``rst_n`` low for 16 cycles of ``clk``
(Further-HENC interface, Resets).

A probe outside the bench shows what the rule excludes. With ``test_mode``
high and ``rst_n`` low for 2 ns between two edges, just after a block's
last beat reached ``smp_valid``, the changed copy counts that beat again
after the pulse and offers an extra block at cycle 1,624, and its port
trace leaves the unchanged copy's from there. No bench run makes such a
pulse, since it breaks the interface's minimum reset length.

By-hand runs
------------

The four changes were applied to a copy of the RTL in the build folder,
each picked at run time, with the RTL's own logic kept beside it as a
shadow and every output port traced at each falling edge of ``clk`` and
``hclk``. The 12 runs of the bench ran on the copy once with no change and
once with each. Every run passed, and each change left the port traces of
all 12 runs equal to those with no change.

.. list-table:: Shadow comparisons over the 12 runs, after the first reset
   :header-rows: 1

   * - mutant
     - what differs
     - what never differs
   * - 8
     - node 15's count in 465,352 of 481,962 cycles
     - its ``out_valid``, its key while valid, ``a_pop`` and ``b_pop``
   * - 13
     - ``full_cost`` in 218,691 cycles
     - ``full_cost`` in any of the 377 ``PICK`` cycles
   * - 26
     - ``load_hold`` in 778 cycles, two after each of 389 loads, all with
       ``eng_idle`` low
     - ``load_go``
   * - 108
     - ``smp_valid`` at 46 samples, all while the core reset was asserted
       (``core_reset`` and ``both_reset``)
     - ``smp_valid`` after a reset is released

With no change picked, the shadows agree everywhere except 569 cycles of
``random_start``, in which ``full_cost`` and its shadow start from other
random values until the first ``COSTS``.

What stays open
---------------

Mutants 8, 13 and 26 of the ``all`` draw and 108 of the control draw stay
survivors, and no bench that keeps to the interface can catch them. Mutant
8 has a proof, which keeps r88's input assumptions and does not cover scan
shift. Mutants 13, 26 and 108 rest on the reasoning and runs above, and
108 changes the ports under a reset shorter than a clock period in test
mode. The copy, the probe and their scripts stayed in the build folder and
are not committed. No whole sign-off and no gate-level run were made, and
the new blocks were not run on a netlist.

On the committed bench
----------------------

Once the bench's own ``REVISION`` tests were merged with these blocks
(commit 7754bf0), the seed-2 draw ran again on the committed bench, with
no change of its own::

   signoff run signoff/henc.toml --only mutants --seed 2 -j 3 --out build/signoff/mutants_seed2_merged
   PASS  mutants      2 of 2 items passed, 409 s

The survivors are 8, 13, 26 and 108 as above. The release run r110 runs
the new blocks on the RTL and on both netlists of release 1.2.1 in the
sign-off's bench and gate-level checks.
