r06 Channels sized from the measured counts
===========================================

The channel and gap widths were set from the r05b counts and the design was
rebuilt from commit 0d22f88, whose engine gates more registers and is smaller
(41,838 cells, 10,790 registers, 501,425 um2 after the scan swap). The
outline shrank with it to 2,200.18 x 1,373.60 um, which leaves 181 um of
height for all channels against 216 um in r05.

.. list-table::
   :header-rows: 1

   * - figure
     - r05b
     - r06
   * - cells
     - 53,101
     - 41,838
   * - outline (um)
     - 2,256.76 x 1,408.96
     - 2,200.18 x 1,373.60
   * - channels A, B, S (um)
     - 92.4, 71.7, 38.0
     - 64.8, 78.6, 24.2
   * - placed WNS, TNS (ns)
     - +0.26, 0
     - +0.23, 0
   * - placed hold (ns, ideal clocks)
     - +0.27
     - +0.35
   * - routed WNS, TNS (ns)
     - -1.12, -47.29
     - -0.80, -11.87
   * - overflow
     - 46,676
     - 49,913

Placement meets the target with room (the limit for this pass is -0.63 ns).
The route still overflows: channel A carries 186 signals at its worst cut
against 93 tracks, channel B 301 against 113 and channel S 70 against 35.
The counts of both runs ask for about 390 um of channel height once the cells
that live there are counted, and the outline gives 181 um. Routing layers
show the same: met1 and met3, the layers that run along the channels, are 76%
used on average and full in the channels, while met2 and met4 stand at 58%
and 45%.

The placed netlist, with ``scan_out`` turned into wires and ``scan_en`` held
at 0, was proved equal to the RTL by ``make equiv`` in about five minutes,
with registers matched freely, ``scan_en`` held at 0, the control rule off,
the ten SRAMs compared at their pins, and 13,888 instances of the placed
netlist left out.

The 13,888 dropped instances are the tap cells. With the control rule off,
glitches and the clock crossing are not judged there. Neither clock tree nor
detailed route was run, so no DRC count exists. All timing on SRAM paths
rests on the macro's typical-only Liberty and is an estimate.

The worst paths at global route are in the engine:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells (logic)
     - slack
   * - ``u_engine.u_scorer.best_entry[2]``
     - ``u_engine.u_canon.field1[0]``
     - 34 (28)
     - -0.80 ns
   * - ``u_engine.index[1]``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - 39 (32)
     - -0.78 ns

After placement the worst paths lie in the scorer's products and costs
(``u_engine.u_scorer.weight0[1]`` to ``product0[6][13]``, 18 logic cells,
+0.23 ns).
