r86 Sign-off pass
=================

The whole sign-off ran on the layout of commit e2f7ed1 (RTL 1a564d9, the
frozen outline, the two rows of turned macros of r80, the clock clusters of
r77, the cells beside the SRAM pins of r78 and r82, the relays of r84 and the
ECO round on the slow corner's wires of r85), rebuilt from committed files,
in both modes at every corner, with the lock beside the repository
(``signoff run signoff/henc.toml -j 14 --record``). The command's verdict is
``SIGNOFF PASS henc: 29 passed``; ``runs/r86_signoff.txt`` has its lines, and
``runs/signoff.csv`` the figures it recorded.

.. list-table:: Sign-off r71, r81 and r86
   :header-rows: 1

   * - check
     - r71 (three rows)
     - r81 (two rows)
     - r86
   * - routing, DRC, LVS, antenna
     - 20,893 faults, 4,915, 156 shorts, 460 nets
     - pass
     - pass
   * - setup at ss, hold at ff (estimates on SRAM paths)
     - -1.061 ns, +0.001 ns
     - -1.270 ns, +0.069 ns
     - +0.370 ns, +0.090 ns
   * - clock-pin slew at tt, port skew at ss
     - 559 ps, 1.143 ns
     - 228 ps, pass
     - 129.6 ps, 0.239 ns
   * - electrical at ss (slew, load)
     - 352 and 36 pins over
     - 370 and 427 pins over
     - none over; worst 0.28 ns and 24.1 fF of 27.6
   * - power on the workload, IR drop (estimates)
     - 108.5 mW, 0.18%
     - 111.8 mW, 0.034%
     - 110.9 mW, 0.025%
   * - coverage, mutants
     - 99.8% / 99.5%, 27 of 30 and 19 of 20
     - same
     - same

The project's own checks ran on the same layout. The floorplan and scan
check, the scan shift through all nine chains of the final netlist
(``7_final.v``, 0 wrong bits), the four-state reset simulation, the clock
tree report and the read-back of every view (``make views-check``) pass.
The latency runs on the final netlist give the RTL's figures. ``make
sram-inputs`` fails: 2 of 482 SRAM inputs exceed the layout's own 0.3 ns at
ss, the port 1 chip selects of the two code tables (0.41 and 0.32 ns; median
of all inputs 0.10 ns). Their pins sit on the 4.23 um die-edge strip, which
has no rows, and their drivers were legalized in the centre strip, about
780 um away. The item stands in ``signoff/pending``.

Figures on SRAM paths, power and IR drop rest on the SRAM's typical-only
Liberty view and are estimates. The IR drop takes the met5 straps as ideal
supplies over their 150 pin shapes a rail. The views read back show 594
drivers without parasitics in the SPEF (ties and nets without wire), and
the netlist on its own SPEF gives +0.09 ns of setup at ss and +0.10 ns of
hold at ff.
