r89 Planned trees for the synchronized resets
=============================================

In release 1.0 (r87) the nets behind the three reset synchronizers were
buffered by slew repair alone. Synthesis had put two inverter pairs on the
core reset, one of them an ``inv_8`` driving 1,066 reset pins, and the
placement stage's repair broke those nets up into chains of ``buf_1``,
``clkbuf_1`` and larger buffers wherever the slew ran over. The core
reset then reached its pins through 1 to 15 cells, between 0.38 and 5.40 ns
after the synchronizer's mux at ss, and the bus reset through 1 to 6 cells.
Recovery and removal passed, but nothing held the depth or the spread, and
the earliest pins set the removal margin (+0.250 ns at tt, +0.153 ns at ff).

The placement stage now builds a tree on each synchronizer's output net
before repair (``build_reset_tree`` in ``flow/reset_tree.tcl``, called from
``flow/place.tcl``). It takes the synthesis inverter pairs off the core
reset, groups the loads by place level by level (16 within 200 um, 8 within
400 um, 4 within 800 um, then 2 within 1,400 um), puts a buffer at each
group's centre, and drives the top level from a root buffer beside the mux.
Each buffer is sized for 0.4 ns at ss on placement estimates, and every tree
buffer and net is marked do not touch. The floorplan document (Reset
distribution) derives the levels. ``make reset-trees``
(``flow/reset_report.tcl``, run by ``make gds``) measures the trees on the
final layout's extracted wires.

The layout was rebuilt from the placement stage with ``make gds THREADS=4``
on the flow of commit c958bc4. The later fix to the build's stop condition
(commit 90ceab4) gave the same placed DEF byte for byte. The route and
the ECO ended with no markers, no wiring faults and no antenna violations by
the layout's own checks, and ``make check`` passed. The sign-off runs
``--only slack,electrical,clocks`` and ``--only crossings,structure,equiv``,
each with an output folder of its own, passed every item. The release
figures are those of the r87 sign-off and, for the trees, of
``flow/reset_report.tcl`` run on the r87 layout.

.. list-table:: Reset trees, ``make reset-trees`` (ss on maximum RC rules, ff on minimum)
   :header-rows: 1

   * - figure
     - r87
     - r89
   * - ``u_core_reset`` cells, depth
     - 136, 1 to 15
     - 198, 6
   * - ``u_core_reset`` insertion at ss (min, mean, max), spread
     - 0.377, 2.684, 5.399 ns, 5.022 ns
     - 2.359, 2.612, 2.964 ns, 0.606 ns
   * - ``u_core_reset`` insertion at ff (min, mean, max), spread
     - 0.143, 0.939, 1.834 ns, 1.691 ns
     - 0.782, 0.884, 1.016 ns, 0.233 ns
   * - ``u_core_reset`` worst slew at ss
     - 0.600 ns
     - 0.580 ns
   * - ``u_control.u_bus_reset`` cells, depth
     - 7, 1 to 6
     - 10, 3
   * - ``u_control.u_bus_reset`` insertion at ss, spread
     - 0.369, 0.849, 1.862 ns, 1.494 ns
     - 0.660, 0.818, 0.849 ns, 0.189 ns
   * - ``u_control.u_bus_reset`` insertion at ff, spread
     - 0.137, 0.315, 0.622 ns, 0.485 ns
     - 0.227, 0.291, 0.305 ns, 0.079 ns
   * - ``u_control.u_bus_reset_core`` cells, insertion at ss and ff
     - 1, 0.313 and 0.098 ns
     - 1, 0.269 and 0.091 ns

.. list-table:: Sign-off slack, worst item of each kind (r87 whole sign-off, r89 ``--only``)
   :header-rows: 1

   * - check
     - mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - recovery, r87
     - func
     - +5.862 ns
     - +8.783 ns
     - +9.981 ns
   * - recovery, r89
     - func
     - +8.212 ns
     - +10.032 ns
     - +10.776 ns
   * - removal, r87
     - func
     - +0.520 ns
     - +0.250 ns
     - +0.153 ns
   * - removal, r89
     - func
     - +0.869 ns
     - +0.435 ns
     - +0.267 ns
   * - recovery, r87
     - shift
     - +12.933 ns
     - +16.182 ns
     - +17.540 ns
   * - recovery, r89
     - shift
     - +15.305 ns
     - +17.431 ns
     - +18.337 ns
   * - setup, r87 and r89
     - func
     - +0.275, +0.559 ns
     - +2.209, +2.473 ns
     - +2.883, +3.070 ns
   * - hold, r87 and r89
     - func and shift
     - +0.481, +0.499 ns
     - +0.192, +0.205 ns
     - +0.098, +0.109 ns

The sign-off lists no removal item in shift mode, where the shift
constraints drop hold from the reset pins. In r89 the worst removal item
moved from the core reset to the bus reset
(``u_control.u_bus_reset.stage2`` to ``u_control.u_slave.state[2]``). The
clock-pin slew at tt went from 148.9 to 137.7 ps, and the electrical check
passed at every corner in both modes. Setup figures on SRAM paths are
estimates (typical-only SRAM model).

From ``build/henc/7_final_resets.txt``::

   tree                         corner         loads resets  cells depth   min ns  mean ns   max ns spread ns  slew ns
   u_core_reset                 ss_100C_1v60    1523   1521    198     6    2.359    2.612    2.964     0.606    0.580
   u_core_reset                 ff_n40C_1v95    1523   1521    198     6    0.782    0.884    1.016     0.233    0.260
   u_control.u_bus_reset        ss_100C_1v60      41     41     10     3    0.660    0.818    0.849     0.189    0.250

From the placement log::

   reset tree: _186_ takes 1523 loads, 4 synthesis repeaters removed
   reset tree: u_core_reset level 5 has 2 buffers for 4 nodes (fanout 2, reach 1400 um)
   reset tree: u_core_reset.reset_tree_root reaches 0.444 ns over the 0.40 ns target

From the sign-off run ``--only slack,electrical,clocks``::

   recovery/func/ss_100C_1v60  8.2124 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_packer.u_queue.write_pointer[4]$_DFFE_PN0P_/RESET_B
   removal/func/ff_n40C_1v95   0.26736 ns (at least 0), u_control.u_bus_reset.stage2$_DFF_PN0_/Q to u_control.u_slave.state[2]$_DFFE_PP0P_/RESET_B

The report was seen to fail on bad inputs: with a synchronizer name that
matches no cell (``make reset-trees RESET_SYNCHRONIZERS="u_core_reset
u_control.u_bus_reset_missing"``) it stopped with "has 0 second stages", and
with a missing RC rule file (``RC_RULES_SLOW`` pointed at a file that does
not exist) it stopped before extracting. Both exited non-zero and left no
report.

Open points. The core tree's root net, about 1,100 um from the mux to its
two top nodes, reaches 0.58 ns at ss on extracted wires, over the build's
0.4 ns target but within the layout's 0.65 ns and the sign-off's 0.75 ns.
The pin net from ``rst_n`` to the core synchronizer and its mux, about
700 um, was left to repair as before and still holds an input buffer and
five repair buffers (1.94 ns at ss from the pin through the mux, on
estimates). The bus
reset's copy in ``clk`` drives one gate, which joins it with the core reset
and resets three flops on a net of its own outside any tree. No whole
sign-off was run on this layout, so routing, DRC, LVS, antenna, power, the
gate-level and scan simulations and the project's other own checks were not
run on it.
