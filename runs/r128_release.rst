r128 Release 1.5
================

Release 1.5 is a new layout of the whole block, built by the same scripts
on release 1.4's outline, pins, macro columns and supply grid, from RTL
that holds ``STATUS`` and keeps the register handshake through a bus reset
alone (Further-HENC specification, Release 1.5; design review rows DR-22
to DR-25). ``REVISION`` reads 0x00010500. This record is its release run,
the third: r126 failed the spare reach check and r127 the slew limit, and
the flow mends both (records r126 and r127).

The run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of commit 4097e69, with the build folder empty, then
``make views views-check route-picture slave-picture latency-netlist
sram-access clock-power-split`` in the same clone. ``make signoff`` took
46 min 25 s and exited 0: the sign-off gives ``SIGNOFF PASS henc: 29
passed`` and ``SIGNOFF PASS henc90: 29 passed`` (frozen, rebuilt, levels,
faults and record not applicable in a recording run) on the one layout,
and every project check passes on it. The final DEF has SHA-1
c22a7256c922 and the final netlist f4c21d7b9bd2, the same as in the
development build of the same commit. The report excerpt is in
``r128_release.txt``. ``signoff/pending`` is empty.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - check
     - 80 MHz product
     - 90 MHz grade
   * - sign-off
     - ``SIGNOFF PASS henc: 29 passed``
     - ``SIGNOFF PASS henc90: 29 passed``
   * - size (bound 55,500 cells, 1.5 times the specification's 37,000)
     - 36,137 cells
     - 36,137 cells
   * - setup at ss, tt, ff
     - +0.831, +2.861, +3.297 ns
     - +0.113, +1.497, +1.933 ns (half-cycle read, estimate)
   * - hold at ff, both modes
     - +0.082 ns
     - +0.082 ns
   * - power on the workload (goal)
     - 83.45 mW (85.0)
     - 93.80 mW (95.6)
   * - static IR drop
     - 0.032%
     - 0.036%
   * - reset trees: core spread at ss, recovery at ss, removal at ff
     - 0.453 ns, +8.174 ns, +0.289 ns
     - 0.453 ns, +6.785 ns, +0.289 ns
   * - SRAM port gate enables: setup at ss, hold at ff
     - +3.276 ns, +0.751 ns
     - +1.887 ns, +0.751 ns
   * - clock tree
     - ``clk`` skew 0.519 ns at ss; 0 clock pins over 135 ps and 0 tree
       pins over 150 ps at tt (worst 116.6 and 134.9 ps)
     - the same trees
   * - SRAM pins
     - inputs 0.180 ns at ss (0.3), read pins 10.07 fF (24.8)
     - the same pins
   * - floorplan and scan check, scan shift of the final netlist,
       four-state reset of the RTL, folded equivalence, spare report, clock
       rule's spacing, spare reach, abstract
     - pass (patch ties within 48.1 um, release 1.2.1's patch replayed
       within 42.5 um), abstract equal to release 1.2's
     - the same layout
   * - mutants, coverage
     - 26 of 30 and 18 of 20; lines 100%, branches 99.64%
     - branches 99.76%

The survivors are 10, 11, 25, 30, 106 and 108. 30 is new: it holds the
output of ``u_core_hold``, which clears the core end of the handshake, at
1. With the minimum reset lengths the core end then follows the request
toggle, which the bus side clears, and no port differs. The control unit
bench checks that a core reset clears the core end by the fourth ``clk``
edge after ``rst_n`` falls, and on a copy of the RTL with the mutant it
failed at once (seed 1: ``req_sync`` 1, ``ack`` 1 after the first core
reset).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1 (r124)
     - release 1.5 (r128)
   * - ``hresetn`` alone 10 to 30 ps before a ``clk`` edge after a
       ``CLEAR`` write, acknowledge reset 40 ps late
     - counters cleared
     - counters and ``MODE`` kept
   * - setup at 90 MHz (half-cycle read)
     - +0.227 ns
     - +0.113 ns
   * - hold at ff
     - +0.121 ns
     - +0.082 ns
   * - power at 80 and 90 MHz
     - 83.47 and 93.82 mW
     - 83.45 and 93.80 mW
   * - ``clk`` skew, core reset spread at ss
     - 0.450 ns, 0.223 ns
     - 0.519 ns, 0.453 ns
   * - cells in synthesis
     - 36,270 (patched RTL)
     - 36,137

Setup at 90 MHz fell back from the 0.25 ns that the routed repair aims at
on the router's timer, which reads the half-cycle read about 0.35 ns better
than the sign-off on this layout (+0.48 ns on ``buf_bank1`` to
``code_table0``). Release 1.5 changes no floorplan, clock or repair setting
for this margin.

After the sign-off
------------------

In the same clone ``make views views-check`` wrote and read back the views
of both grades: their timing gives the sign-off's worst slacks again
(+0.831 and +0.113 ns of setup at ss, +0.082 ns of hold at ff), 320 of 320
delay arcs are slowest at ss and fastest at ff in each grade, and 1,452
drivers without parasitics (210 tie outputs and 968 other outputs without
a net, 274 nets without wire or load) carry no signal. ``make
latency-netlist`` gives 781, 721, 930 and 959 cycles and 1,024 a block on
the RTL and on the final netlist alike, ``make sram-access`` passes, and
``make clock-power-split`` splits the clock group's 15.948 mW within 0.1%.
``make route-picture slave-picture`` drew the pictures in ``doc/images``.
