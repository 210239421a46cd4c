r87 Release 1.0
===============

The release run took a clean clone of commit c002b18 and ran ``make signoff
THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in it, so that every
stage, from the memory list and synthesis to the GDS, was rebuilt from
committed files, and then the sign-off command and the project's own checks
ran on that layout. It changed only one thing against r86: each cell that
serves an SRAM pin stands beside the nearest macro edge that has a row
beyond it, so the two port 1 chip selects of the code tables on the rowless
die-edge strip got their drivers beside the macros' corners, where r86 had
them 780 um away. The layout came out the same, byte for byte in its final
DEF, as the working run of that commit. ``runs/r87_release.txt`` has the
report's lines, and ``runs/signoff.csv`` the figures it recorded.

The sign-off command's verdict is ``SIGNOFF PASS henc: 29 passed``, and the
project's own checks pass on the same layout: the floorplan and scan check,
the scan shift through all nine chains of the final netlist (0 wrong bits),
the four-state reset simulation, the clock tree report, and the slew at the
SRAM inputs (every one of 482 within 0.3 ns, worst 0.19 ns at ss).

.. list-table:: Sign-off r86 against the release run r87
   :header-rows: 1

   * - figure
     - r86 (commit e2f7ed1)
     - r87 (commit c002b18)
   * - setup at ss, tt, ff (estimates on SRAM paths)
     - +0.370, +2.19, +2.84 ns
     - +0.275, +2.21, +2.88 ns
   * - hold at ff
     - +0.090 ns
     - +0.098 ns
   * - clock-pin slew at tt, port skew at ss
     - 129.6 ps, 0.239 ns
     - 148.9 ps, 0.244 ns
   * - worst slew and read pin load at ss
     - 0.28 ns, 24.1 fF
     - 0.16 ns, 26.3 fF
   * - SRAM inputs over 0.3 ns at ss (``make sram-inputs``)
     - 2 (worst 0.41 ns)
     - none (worst 0.19 ns)
   * - power on the workload, IR drop (estimates)
     - 110.9 mW, 0.025%
     - 111.8 mW, 0.034%
   * - cells of synthesis, standard-cell area after layout
     - 41,493, 608,311 um2
     - 41,503, 608,021 um2

The clock-pin slew at tt (148.9 ps against 150) and the read pin load
(26.3 fF against 27.6) pass with little room. Figures on SRAM paths, power
and IR drop rest on the SRAM's typical-only Liberty view and are estimates;
the IR drop takes the met5 straps as ideal supplies. Synthesis gives 41,503
cells where the frozen RTL gave 40,980 at its freeze, because the layout's
slew margin of 0.65 ns (r82) reaches synthesis through the same constraints;
the equivalence check proves the netlists equal to the RTL.
