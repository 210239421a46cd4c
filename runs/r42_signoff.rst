r42 First whole sign-off of the routed design
=============================================

The whole sign-off (``signoff run signoff/henc.toml -j 4``) was run on the
final DEF and GDS of r41, with the synthesized netlist of RTL commit
31cd64e. It took 31 minutes. The verdict is ``SIGNOFF FAIL``: 22 checks
pass, and routing, antenna, drc, lvs, slack, clocks, electrical and record
fail. The excerpt ``r42_signoff.txt`` holds each check's line and the first
lines of every failing one.

What passes
-----------

Equivalence, structure, crossings, the testbench on RTL and on the final
netlist (gate simulation, 24 runs), coverage, mutants, placement, grid,
power and drop, the constraints, and setup at every corner and mode pass.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.029 ns
   * - setup slack, func, tt_025C_1v80 and ff_n40C_1v95
     - +2.03 ns, +2.77 ns
   * - hold slack, worst (ss_100C_1v60)
     - -0.184 ns
   * - clock latency, skew (clk, ss_100C_1v60)
     - 4.32 ns, 1.71 ns
   * - clock slew, worst (typical)
     - 392.7 ps
   * - router markers, DRC violations
     - 31,803, 20,852
   * - power, static drop
     - 107.6 mW (71.0 mW the SRAMs), 0.10%
   * - cells, utilization
     - 51,750 placed, 84.1%
   * - wire length, vias
     - 3.44 m, 610,613
   * - block cycles, header latency
     - 1,024, 790

Every figure on an SRAM path rests on the SRAM's typical-only Liberty and is
an estimate.

What fails, and why
-------------------

* routing, drc, lvs shorts, antenna: the route does not close (r41). The
  markers lie in channels A and B and the south centre, where the global
  route overflows. With 89,180 violations left, the router no longer runs
  its antenna repair, and the routed ECO cannot repair either.
* lvs, SRAM edge: 880 places where a wire touches the SRAM's inner met3,
  such as (269.22, 512.38), which is (214.0, 11.8) inside ``hist_bank0``,
  under the met3 obstruction of its LEF. The cause was not found in this
  session.
* electrical: 198 pins over the 0.75 ns slew limit at the slow corner
  (``table_cache`` ``addr1[0]`` 2.58 ns) and 13 over the capacitance limit,
  all SRAM read data pins (``table_cache`` ``dout1[14]`` 43.2 fF against
  27.56 fF), on wires detoured round the full channels.
* slack: hold misses at every corner, worst -0.184 ns at the slow one
  (``u_engine.u_builder.read_data[2]`` to a merge word). Hold was repaired
  with 0.1 ns in hand at the slow and fast corners on placement estimates.
  The typical corner was not loaded in the flow.
* clocks: the clock pins reach 392.7 ps of slew at the typical corner
  against 150 ps, and four port registers (chain ends among the presort
  flops) lie 0.59 ns from the mean against 0.5 ns.
* record: ``runs/signoff.csv`` had no row for the design. A second whole run
  with ``--record`` adds it (below).

Each miss stands in ``signoff/pending`` with its figure and cause. None is
a fault of the sign-off command.

A second clock tree
-------------------

A second tree was tried on the r13 placement, with the slew aimed at 150 ps
at the slow corner, leaf clusters of 24 and 0.15 ns of hold in hand. The
largest register slew stayed at 293 ps, the SRAM clock pins of
``build_scratch`` reached 0.95 ns of slew on their more loaded leaf net,
setup fell from +0.86 ns to +0.10 ns on estimates, and hold repair added
1,049 buffers in place of 495 in channels that already overflow. It was
stopped before detailed routing, and the tree of r40 was kept.

.. list-table::
   :header-rows: 1

   * - clock tree
     - clk latency (ns, slow)
     - largest register slew (ps, slow)
     - setup WNS (ns)
     - hold buffers
   * - r40 (kept)
     - 3.45 to 4.45
     - 295
     - +0.86
     - 495
   * - aim of 150 ps, clusters of 24, hold margin 0.15 ns
     - 3.76 to 4.75
     - 293
     - +0.10
     - 1,049

Not run or not checked
----------------------

The routed ECO stage (``make eco``) was not run, since the router rests on
this layout (DRT-9976) and would only count. The extractor refuses the
shorted layout, so the flow wrote no SPEF, and its own timing figures are
placement estimates. Metal density was not checked by the DRC deck.
