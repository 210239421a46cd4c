r99 Release candidates of release 1.1
=====================================

The frozen RTL of release 1.1 (commit 136ed18) routed and passed every check
but the record in a whole sign-off in the working build, but its global
route after placement overflowed by 2,098 tracks against 760 for release
1.0.1 (both at 8 threads). The congestion map showed one column of the
centre strip from x = 860 to 1,000 um, where the placer had gathered the
presort's list with 564 repair buffers, the same hot spot that record r96
found 200 um further west. The insert compares both keys with every entry
of the list in one cycle, and at the placer's density of 0.70 its cells
stood as close as any others.

Commit e99e5c1 keeps the presort apart in synthesis, so that its 3,274
cells carry its name, and pads each of them by four sites at placement. On
the same RTL at 4 threads the column was gone:

.. list-table:: Global route after placement, commit 136ed18
   :header-rows: 1

   * - figure
     - presort not padded (8 threads)
     - presort padded (4 threads)
   * - overflow (tracks)
     - 2,098
     - 1,028
   * - congested cells of the route grid
     - 1,229
     - 492
   * - overflow in the centre strip (map's sum)
     - 27,621
     - 4,034
   * - wire length
     - 3.34 m
     - 3.45 m
   * - worst setup on global routes
     - -0.02 ns
     - +0.32 ns
   * - synthesized cells with the macros
     - 36,834
     - 36,407

Synthesis also gave 427 fewer cells with the presort kept apart, 248 of them
in the builder, which brings the count under the target of release 1.1.

Two release runs from clean clones then stopped short:

- Commit e99e5c1 stopped in the clock tree stage. The second choice of the
  SRAM clock buffers' feeds and sizes swaps each buffer's cell in place, and
  it made ``code_table0``'s port 0 buffer a ``clkbuf_16``, wider than its
  place. The placement check failed (``Placed in rows check failed (1)``).
  Commit 04460d1 legalizes the swapped buffers before the check.
- Commit 04460d1 passed 28 checks of the sign-off and every project check,
  and the views passed, but the electrical check failed at ss:

  ::

     FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_core_reset.reset_tree6_1/A 0.7579 ns (at most 0.75)

  The core reset's synchronizer stood at x = 184 um, at the west end of the
  strip, and the tree's root drove the east half's top node at
  x = 1,293 um through 1,420 um of routed wire. The tree builder groups the
  top levels up to 1,400 um apart and sized the root for 0.473 ns on
  placement estimates. Release 1.0.1 had the same weakness at 0.55 ns.
  Commit 1f7ea08 puts a relay halfway along any wire of a reset tree that
  runs more than 600 um, and again until none does. The core tree gets two
  relays and every tree buffer meets its 0.4 ns target at placement. On
  that layout the sign-off's slack and electrical checks pass.

The figures of the candidate of 04460d1 are not the release's, because the
relays change the placement. Record r100 gives the release run.
