r133 Release 1.6
================

Release 1.6 is a new layout of the whole block, built by the same scripts
on release 1.5's outline, pins, macro columns and supply grid, from RTL in
which the synchronized bus reset holds off the bus slave's address decode
and write launch and the request fields follow every address phase while no
request is open (Further-HENC specification, Resets of the register
handshake and Release 1.6; design review rows DR-26 to DR-32). ``REVISION``
reads 0x00010600. This record is its release run, the fourth: r130 failed
the mutant check, r131 a crossing item and the spare reach, r132 the clock
tree's slew, and the design and flow mend each (records r130 to r132).

The run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of commit e34ac7e, with the build folder empty, then ``make
views views-check route-picture slave-picture latency-netlist sram-access
clock-power-split`` in the same clone. ``make signoff`` took 52 min 34 s and
exited 0: the sign-off gives ``SIGNOFF PASS henc: 29 passed`` and ``SIGNOFF
PASS henc90: 29 passed`` (frozen, rebuilt, levels, faults and record not
applicable in a recording run) on the one layout, and every project check
passes on it. The final DEF has SHA-1 95049a392802 and the final netlist
c7135b5dbd5e, the same as in the development build of the same commit. The
report excerpt is in ``r133_release.txt``. ``signoff/pending`` is empty.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - check
     - 80 MHz product
     - 90 MHz grade
   * - sign-off
     - ``SIGNOFF PASS henc: 29 passed``
     - ``SIGNOFF PASS henc90: 29 passed``
   * - size (bound 55,500 cells, 1.5 times the specification's 37,000)
     - 36,204 cells
     - 36,204 cells
   * - setup at ss, tt, ff
     - +0.971, +2.764, +3.215 ns (half-cycle read, estimate)
     - +0.206, +1.400, +1.851 ns (literal port ``lit_data[5]``; half-cycle
       read +0.277 ns, estimate)
   * - hold at ff, both modes
     - +0.100 ns
     - +0.100 ns
   * - power on the workload (goal)
     - 83.59 mW (85.0)
     - 93.95 mW (95.6)
   * - static IR drop
     - 0.030%
     - 0.034%
   * - reset trees: core spread at ss, recovery at ss, removal at ff
     - 0.457 ns, +7.546 ns, +0.335 ns
     - 0.457 ns, +6.157 ns, +0.335 ns
   * - gates held off by the bus reset, lead on its first reset pin
     - +0.502 ns at ss, +0.181 ns at ff
     - the same tree
   * - SRAM port gate enables: setup at ss, hold at ff
     - +3.171 ns, +0.691 ns
     - +1.782 ns, +0.691 ns
   * - clock tree
     - ``clk`` skew 0.428 ns at ss, port skew 0.144 ns; 0 clock pins over
       135 ps and 0 tree pins over 150 ps at tt (worst 127.0 and 138.1 ps)
     - the same trees
   * - SRAM pins
     - inputs 0.180 ns at ss (0.3), read pins 10.10 fF (24.8)
     - the same pins
   * - floorplan and scan check, scan shift of the final netlist,
       four-state reset of the RTL, folded equivalence, spare report, clock
       rule's spacing, spare reach, abstract
     - pass (read data spares 15, 10, 10, 10 and 3 within 150 um, the asked
       figures; release 1.2.1's patch replayed within 60.7 um; patch ties
       within 8.2 um), abstract equal to release 1.2's
     - the same layout
   * - mutants, coverage
     - 26 of 30 and 18 of 20; lines 100%, branches 99.64%
     - branches 99.76%

The survivors are 10, 11, 25, 30, 106 and 108, as in release 1.5, and
mutant 23 is set aside by the sign-off's own analysis. The draw has one
mutant in the new gates, ``u_start_gate``'s output stuck at 0, which the
``random_start`` run catches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r128)
     - release 1.6 (r133)
   * - ``MODE`` write with a ``CLEAR`` held behind it, ``hresetn`` 50 ps
       before the second ``hclk`` edge, master idle 50 ps after it
     - counters cleared
     - counters and ``MODE`` kept (``make units``, bench ``bus_reset``)
   * - setup at 90 MHz
     - +0.113 ns (half-cycle read)
     - +0.206 ns (literal port), half-cycle read +0.277 ns
   * - hold at ff
     - +0.082 ns
     - +0.100 ns
   * - power at 80 and 90 MHz
     - 83.45 and 93.80 mW
     - 83.59 and 93.95 mW
   * - ``clk`` skew, core reset spread at ss
     - 0.519 ns, 0.453 ns
     - 0.428 ns, 0.457 ns
   * - read data spares within 150 um (asked 15, 10, 10, 10, 3)
     - 21, 14, 14, 14, 4
     - 15, 10, 10, 10, 3
   * - patch ties, farthest from its register
     - 48.1 um
     - 8.2 um
   * - cells in synthesis
     - 36,137
     - 36,204

The read data spares fall to the asked figures exactly. The control unit's
region keeps the read data registers within about 140 um of each other
(x = 790 to 929 um), about 50 um wider than in release 1.5, and ``bus1``
stands at their centre. No slew split was needed in the routed ECO.

After the sign-off
------------------

In the same clone ``make views views-check`` wrote and read back the views
of both grades (15 min 7 s with the runs below): their timing gives the
sign-off's worst slacks again (+0.971 and +0.206 ns of setup at ss, +0.100
ns of hold at ff), 320 of 320 delay arcs are slowest at ss and fastest at
ff in each grade, and 1,479 drivers without parasitics (273 tie outputs and
935 other outputs without a net, 271 nets without wire or load) carry no
signal. ``make latency-netlist`` gives 781, 721, 930 and 959 cycles and
1,024 a block on the RTL and on the final netlist alike, ``make
sram-access`` passes, and ``make clock-power-split`` splits the clock
group's 16.108 mW within 0.1%. ``make route-picture slave-picture`` drew
the pictures in ``doc/images``.

The landing checks (``.ci/run`` with an empty HOME in a clean clone of
e34ac7e, beside the lock) passed in 18 min 32 s, the placed reset trees
with the held-off gates 0.492 ns (ss) and 0.183 ns (ff) ahead of the bus
reset pins on placement estimates, and the refusal of the three bad inputs
among them.

Not run on this layout: a second sign-off against the recorded figures,
which release 1.5 had (r129), and any gate-level simulation with delays.
