r126 Release 1.5, first release run: a patch tie too far from its register
==========================================================================

Release 1.5 is a new layout of the whole block from RTL that holds
``STATUS`` and keeps the register handshake through a bus reset alone
(Further-HENC specification, Release 1.5). This record is its first release
run, which failed one project check.

The run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of commit 8a9aaf6, with the build folder empty. It took
47 min 46 s and exited 2. The sign-off passed in both grades:

::

  SIGNOFF PASS henc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS henc90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed but one:

::

  spare-reach: patch tie u_control.u_slave.g_patch[7].u_tie at 55.9 um from u_control.u_slave.ahb_hrdata[7]$_DFFE_PP0P_, bit 0: low output in use to 1 pins, high output free to 0: 55.9 um from its register
  spare-reach: FAIL (patch tie of bit 7: 55.9 um from its register)

Cause and fix
-------------

The placement stage put each ``REVISION`` patch tie on the free site
nearest its read data register right after global placement, and fixed it.
Repair and legalizing then moved ``ahb_hrdata[7]`` from about (872, 498) um
to (854.7, 454.2) um, into a row south of the centre strip's rows that the
tie placer uses, while the tie stayed where it was. The floorplan document
allows 50 um. ``place_patch_ties`` now runs a second time after the stage's
setup repair, with a legalizing after it (commit fc1594a). On the
development build the ties then stand 6.9 to 48.1 um from their registers,
bit 7 the farthest because its register stays south of the tie rows.

Figures of the failed layout
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 80 MHz product
     - 90 MHz grade
   * - setup at ss, tt, ff
     - +0.757, +2.810, +3.289 ns
     - +0.063, +1.484, +1.925 ns (half-cycle read ``buf_bank1`` to
       ``code_table1``, estimate)
   * - hold at ff
     - +0.042 ns
     - +0.042 ns
   * - power on the workload (goal)
     - 83.79 mW (85.0)
     - 94.18 mW (95.6)
   * - cells in synthesis (size bound 55,500)
     - 36,137
     - 36,137
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - the same draw

The development build of the fixed flow gives +0.092 ns setup and
+0.082 ns hold at 90 MHz (``signoff run signoff/henc90.toml --only
slack``). The layout's own final report on the router's timer gives
+0.48 ns on the same half-cycle read, because it times the estimated
wires and not the sign-off's extraction. Release 1.4 had +0.258 ns there
(r119).
