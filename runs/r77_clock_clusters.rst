r77 Clock gates in clusters
===========================

The tree builder balanced each of the 185 clock gates as if it were a
register, then built a tree of its own behind the gate. Behind a
``sdlclkp_1`` that drove 16 to 256 registers over up to 440 um, that
took up to 1.1 ns more, so the gated registers came last (up to 4.37 ns at
ss against a mean of 3.54 ns), the skew was 1.14 ns, and the port
registers spread over 1.14 ns at sign-off (r71). The gates' own trees
also ran clock wire through the mouths of gap 2-3 (9.4 and 13.2 mm there,
record r76).

The clock tree stage now cuts each gate's registers into clusters of at
most 8 within 60 um (``split_clock_gates`` in ``flow/clock_gates.tcl``),
gives each cluster a copy of the gate with the same clock, enable and test
enable, placed at the cluster's centre and legalized (4.7 um from it on
average), and sizes every gate to ``sdlclkp_4``. The trees are then built
from ``clk`` and ``hclk`` down to the gates and the ungated registers only,
so each gate drives its cluster on one net and the time behind every gate
is the same. A copy joins the region of the gate that it copies, since the
legalizer keeps other cells out of a region (without that, copies moved
86 um on average).

Clusters of 24 within 120 um and 16 within 90 um were tried on the placed
design first. They left 1,864 and 485 register clock pins over 0.25 ns of
slew at ss against 101 with 8 within 60 um. Balancing late branches by
hanging them on earlier tree nets was tried as well and left the latest
register where it was, so it was not kept.

.. list-table:: Before and after, layout of r70f settings (RTL 1a564d9)
   :header-rows: 1

   * - figure
     - r76 (before)
     - r77
   * - clock gates
     - 185
     - 1,303
   * - clock tree buffers
     - 1,256
     - 432
   * - clock tree wire
     - 268.3 mm
     - 145.7 mm
   * - register arrival at ss (min, mean, max), placement estimate
     - 3.229, 3.539, 4.369 ns
     - 2.912, 3.163, 3.627 ns
   * - skew at ss and ff, placement estimate
     - 1.140 and 0.442 ns
     - 0.715 and 0.346 ns
   * - standard-cell area after the clock tree
     - 2,504,332 um2 with macros
     - 2,520,828 um2 with macros
   * - clock wire at the mouths of gap 2-3 (north, south)
     - 9.4 and 13.2 mm
     - 3.3 and 6.3 mm
   * - wire against tracks, whole die
     - 59%
     - 59%
   * - worst setup slack on global routes
     - -0.93 ns
     - -1.75 ns (the scorer's ``best_valid``)
   * - router markers when it rested
     - 14,443
     - 12,898
   * - antenna nets after routing
     - 463
     - 458
   * - sign-off port skew at ss
     - 1.143 ns, 46 of 133 over (r71)
     - 0.726 ns, 1 of 133 over (``out_data[10]`` at 4.276 ns, mean 3.55)
   * - sign-off clock-pin slew at tt
     - 559 ps at 2,145 pins (r71)
     - 361 ps at 285 pins (``u_intake.data_q[14]``)
   * - sign-off setup at ss
     - -1.061 ns, 17 ends (r71)
     - -0.957 ns, 51 ends (``buf_bank2`` ``dout0[10]`` to ``look_symbol1[2]``)

The sign-off figures are from ``signoff run --only clocks,slack,electrical``
on the routed layout of this run, without the rest of the sign-off; setup
figures on SRAM paths are estimates (typical-only SRAM model). The freed
tracks were taken by data wire, so the share of wire against tracks did not
move; the route still does not close. The clock-pin slew left is on long
leaf nets (the intake's input registers) and the SRAM clock pins, and the
port skew on the packer's output registers, which arrive 0.73 ns after the
mean. The change is kept.
