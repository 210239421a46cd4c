r63 Clock slew of the tree
==========================

Sign-off holds every clock pin to 150 ps of slew at the typical corner. In
r42 the tree reached 393 ps there. r63 builds trees on the placement of
r62e (same database for each run, 7 or 8 threads) and reads the slew at
every clock pin at the typical corner on placement estimates, by setting a
150 ps limit on the clock paths in a scratch session and listing the pins
over it. The figures are estimates: sign-off extracts the routed wires.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - skew at ss (ns)
     - largest slew at a register, ss (ps)
     - clock pins over 150 ps at tt
     - SRAM clock pins in the registers' range
   * - r63a
     - as r40: SRAM pins hung on leaf nets after the tree, no limits
     - 0.98
     - 385
     - 3,996
     - no: ``buf_bank2`` ``clk1`` 29 ps after the last register
   * - r63b
     - SRAM pins as sinks, insertion delays ignored, register clock slew
       limited to 0.2 ns
     - 1.82
     - 276
     - not read
     - no: ``buf_bank1`` ``clk0`` 22 ps before the first register
   * - r63c
     - as r63a with the register clock slew limited to 0.2 ns
     - 1.21
     - 277
     - 2,266
     - yes
   * - r63d
     - r63c at 0.15, every clock gate as ``sdlclkp_4``, a ``clkbuf_8``
       at each SRAM clock pin
     - 1.95
     - 341
     - not read
     - no: ``code_table0`` 0.67 ns after the last register
   * - r63e
     - r63c with the gates as ``sdlclkp_4`` and the SRAM buffers
     - 1.45
     - 277
     - 2,679
     - yes
   * - r63f
     - r63c with the gates as ``sdlclkp_4``
     - 1.45
     - 277
     - 2,528
     - yes

The pins over the limit are mostly the builder's registers behind clock
gates (``u_merge.g_run[*].g_slot[*].word`` 520, ``u_presort.g_layer[*].q``
507 in r63f) and the inputs of the leaf buffers behind the gates. The worst
pins read 0.53 ns: the output of the clock gate of
``u_engine.u_builder.u_merge.g_run[3].g_slot[2]`` and the three leaf buffers
that it drives, 300 to 450 um away. A buffer of the main tree
(``clkbuf_6_46__f_clk``) drove leaves up to 770 um away and read 0.48 ns.

A stronger clock gate left the slew at its output unchanged (0.53 ns with
``sdlclkp_1`` and with ``sdlclkp_4``), so the slew there comes from the wire
to the leaf buffers, not from the gate's drive, and the stronger gates were
not kept. The slew limit at the registers is kept (r63c, commit 004f30d): it
lowers the worst register slew from 385 to 277 ps at the slow corner and the
pins over 150 ps at the typical corner from 3,996 to 2,266. The clock slew
check still fails on these estimates. Not tried yet: a limit on the slew of
the tree's inner nets, and repairing the tree after it is built.
