r90 to r93 Decoupling, the packer's box and the layout's own margins
====================================================================

Four layouts followed release 1.0 (r87) on the frozen RTL and outline, each
rebuilt from the floorplan in a build folder of its own at eight threads,
and each read by the sign-off's timing checks (slack, clocks and
electrical). They added decoupling fill, sized the packer's region from the
cells that the placer sees, and brought the clock-pin slew and the read pin
load inside the layout's own margins of 135 ps at tt and 24.8 fF. Each run
found one class of fault, fixed in the next commit. r93 then passed a whole
sign-off.

Before r90, the fill step alone was changed on the r87 layout, decoupling
cells first: the sign-off's placement, LVS and DRC passed on it with 39,867
decoupling cells, so the kit's deck and the LVS netlist take them.

.. list-table::
   :header-rows: 1

   * - run
     - layout (commit)
     - what it showed
     - fix that followed
   * - r90
     - decoupling fill, the packer's box sized for its padded cells at
       0.68, sink clusters of 60 um at 0.18 ns, the SRAM pin cells fixed
       after placement (e94879d)
     - the placer kept its target of 0.70 in the box; read pins at 4.1 fF;
       clock pins still 142.2 ps at tt, from a leaf buffer just outside the
       packer's box driving registers 250 um away; 5 pins over 0.75 ns at
       ss, worst 0.901 ns, the input of two buffer bank drivers, fed by a
       repair buffer that legalizing had put 400 um west of its net
       (1,354 um of wire); setup +0.063 ns at ss on the read path, whose
       read buffers now drive the read bus out of the gap
     - the packer's region dissolved after global placement, the read
       buffers made ``buf_8``, two ECO rounds on the slow corner's wires
       (97b518c)
   * - r91
     - r90 with those changes (97b518c)
     - clock pins 104.9 ps at tt; setup +0.293 ns at ss; 8 pins over
       0.75 ns at ss, worst 0.978 ns at the input of a ``build_scratch``
       driver 270 um deep in its gap, fed by one repair buffer at the next
       gap's mouth (1,170 um of wire), since repair cannot put cells in the
       pin cells' region
     - a ``buf_8`` relay at the gap's mouth for each SRAM input driver
       more than 150 um deep (239), and the reset trees merged (51baee0)
   * - r92
     - r91 with the relays and the reset trees (51baee0)
     - clock pins 108.0 ps at tt; setup +0.167 ns at ss; 2 pins over,
       ``scan_out[1]`` and its output buffer at 0.7503 ns at ss, a
       ``buf_1`` driving the pin's 20 fF
     - ``buf_4`` on the output ports (1345fbb)
   * - r93
     - r92 with ``buf_4`` output buffers (1345fbb)
     - every timing check passes; then a whole ``make signoff``
     - none needed

In r93 the whole sign-off passes 29 checks and fails only the record check,
whose figures are those of release 1.0 (cell area 620,982 um2 against
608,021, 2.1% over its 2% band, and 4,692 excepted endpoints against 4,748);
the release run records the new figures. Every project check passes on the
same layout:

.. code-block:: text

   check: PASS, 0 failed
   SCAN SHIFT PASS
   reset simulation passed
   clock slew: 0 clock pins over 135 ps at tt
   sram read pins slow: 408 pins, worst 9.08 fF at u_buffer.buf_bank3.u_macro/dout0[4], 0 over 24.8 fF
   sram inputs slow: 482 pins, worst 0.180 ns at u_engine.u_hist.hist_bank1.u_macro/addr1[1], 0 over 0.30 ns

.. list-table:: Release 1.0 against r93 (sign-off figures, estimates on SRAM paths)
   :header-rows: 1

   * - figure
     - r87 (release 1.0)
     - r93
   * - setup at ss, tt, ff
     - +0.275, +2.21, +2.88 ns
     - +0.352, +2.37, +2.99 ns
   * - hold at ff
     - +0.098 ns
     - +0.108 ns
   * - removal at ff, recovery at ss (func)
     - +0.153, +5.862 ns
     - +0.179, +8.321 ns
   * - clock-pin slew at tt
     - 148.9 ps
     - 106.3 ps
   * - worst read pin load at ss
     - 26.3 fF
     - 9.1 fF
   * - worst SRAM input slew at ss
     - 0.19 ns
     - 0.18 ns
   * - port skew at ss
     - 0.244 ns
     - 0.109 ns
   * - power on the workload, IR drop (estimates)
     - 111.8 mW, 0.034%
     - 111.7 mW, 0.027%
   * - standard-cell area after layout
     - 608,021 um2
     - 620,982 um2
   * - decoupling cells
     - none
     - 38,537

The packer's box held 89.5% of its rows after the clock tree in r87 (its
own cells and the cells that joined it, 100,604 um2 in a box of
114,542 um2). In r93 it holds 73.1% after the clock tree and 73.3% after the
ECO stage, the rest of the centre strip 69.3%, and the pin cells' region
10.2% (``build/henc/5_cts_regions.tsv`` and ``6_eco_regions.tsv``; the
floorplan page has the table).

Not checked on r90 to r92: routing, DRC, LVS, power, IR, gate-level
simulation and the project's own checks, which ran on r93 only. The reset
trees of r92 and r93 are those of record r89, built by the same procedure;
their figures on the release layout are in the floorplan page.

Each new check of these runs was seen to fail on a bad input. The clock
slew report of ``make clock-tree`` on the release 1.0 layout and its
sign-off parasitics stops with 8 clock pins over 135 ps at tt (worst
149.1 ps). The SRAM pin report of ``make sram-pins`` on the same layout
stops on one read pin over 24.8 fF (26.26 fF, ``buf_bank2`` ``dout0[7]``).
The region report stops on a plan that gives no centre strip (the plan of
release 1.0), and ``scripts/path_summary.py`` on a timing folder without
its reports.
