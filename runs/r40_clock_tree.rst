r40 Clock trees on the r12 placement
====================================

The clock tree stage (``make cts``) was run on the placed design of r12
(RTL of commit 31cd64e, 41,838 cells before the tree), with the slow
(ss_100C_1v60) and fast (ff_n40C_1v95) corners loaded together and every
SRAM timed by its typical view, so every SRAM figure is an estimate. Figures
are on placement estimates with propagated clocks.

SRAM clock pins
---------------

With the SRAM clock pins left on ``clk``, the tree builder clocked the
SRAMs on a tree of their own, about 2 ns ahead of the flops. The clock tree
report on that tree (worst arrival of either corner, stock settings) fails:

.. code-block:: text

   clk    slow       10735     0    20   3.277   3.790   4.829   3.366    1.464..3.014
   clock tree report: FAIL clk at slow: u_buffer.buf_bank2.u_macro/clk0 at 1.636 ns lies outside the registers' 3.277 to 4.829 ns
   clock tree report: FAIL clk at slow: u_packer.u_lookup.code_table1.u_macro/clk1 at 3.014 ns lies outside the registers' 3.277 to 4.829 ns

The buffer and code-table reads are half-cycle paths, and the addresses come
from flops, so an SRAM clocked 2 ns early takes 2 ns from every path into
it. The stage now takes the 20 SRAM clock pins off ``clk`` before the tree
and hangs each on the nearest leaf net that reaches registers through
buffers alone (none behind a clock gate). The tied-off port 1 clock of each
north-row bank has no leaf within 150 um, because its edge faces the die
edge, so it shares the net of the bank's port 0 clock.

Tree settings
-------------

.. list-table::
   :header-rows: 1

   * - tree
     - clk latency (ns)
     - clk skew (ns)
     - clock buffers
   * - root clkbuf_16, clusters of 24 within 60 um, skew limit 0.15 ns, SRAMs on the tree
     - 3.52 to 5.69
     - 2.17
     - 2,138
   * - stock settings, SRAMs on the tree
     - 1.59 to 4.58
     - 2.99
     - 1,502
   * - clkbuf_4, 8 and 16, SRAMs hung on the leaves (kept)
     - 3.45 to 4.45
     - 1.00
     - 977

The skew limit made the tree deeper and did not hold: the builder's merge
registers behind their clock gates arrive last in every version. The kept
tree leaves the latest 1% of the flops about 0.5 ns behind the median.

Result
------

.. code-block:: text

   clock  corner registers gates SRAMs  min ns mean ns  max ns skew ns         SRAM ns
   clk    slow       10737   185    20   3.440   3.764   4.540   1.100    3.602..4.358
   clk    fast       10737   185    20   1.353   1.489   1.781   0.428    1.435..1.732
   hclk   slow          51     0     0   0.529   0.532   0.533   0.005               -
   hclk   fast          51     0     0   0.213   0.214   0.215   0.002               -
   clock tree report: every sink clocked, SRAMs within the registers' arrivals

.. list-table::
   :header-rows: 1

   * - figure
     - placed (r12)
     - after the tree and repair
   * - setup WNS, TNS (ns, slow)
     - +0.31, 0
     - +0.86, 0
   * - hold WNS (ns, fast)
     - +0.27 (ideal clocks)
     - +0.10
   * - hold buffers
     - 0
     - 495
   * - design area (um2)
     - 2,497,004
     - 2,510,353
   * - slew violations
     - 0
     - 3 (repair buffers of 1.05 ns against 0.75)

Hold repair put 479 buffers on the scan paths (``SCD``) between flops
whose clocks differ by up to 1.1 ns. The ``scan_en`` tree has 1,116 nets
over 25 levels, the largest fanout 33, most of them hold buffers from the
same cause. The constraints set no clock-path transition limit, so no
clock-pin slew check of the project's own is needed. Sign-off's own limit of
150 ps at the typical corner was not measured here.

The clock tree report was also run on two bad inputs in ``tests/cases``: an
excerpt of the stock tree above (``clock_tree_unbalanced.tsv``, three SRAMs
outside the registers' arrivals, exit 1), and a table with a register that
has no arrival and a line of three fields (``clock_tree_broken.tsv``,
exit 1).
