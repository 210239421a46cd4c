r129 Release 1.5 against its recorded figures
=============================================

A second whole sign-off of release 1.5's layout, in the clone of release
run r128 (commit 4097e69) with its build folder and the ``runs/signoff.csv``
that r128 recorded: ``make signoff THREADS=8 SIGNOFF_JOBS=10`` without
``--record``. The layout stages did not run again, since no input had
changed. It took 38 min 36 s and exited 0.

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS henc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS henc90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed again (floorplan and scan check, scan shift,
four-state reset, reset trees and SRAM port gates at each grade, clock
tree, SRAM pins, folded equivalence, spare report, clock rule's spacing,
spare reach, abstract).
