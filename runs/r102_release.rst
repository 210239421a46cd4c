r102 Release run of commit 676f1c1
==================================

This run signed off release 1.1.1 at commit 676f1c1. The release itself is
record r103, which repeats it at commit 91c0316, with the clock rule's
spacing checked in the ECO and the refusals in ``make signoff``, on the same
layouts and with the same figures. The tables below hold for both.

The release run took a clean clone of commit 676f1c1 and ran ``make signoff
THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in it, then ``make views
views-check THREADS=8`` and ``make eco-latency eco-refusals``. Every stage
from the memory list and synthesis to the GDS of release 1.1 was rebuilt
from committed files, then the ECO of release 1.1.1 ran on that database,
and the sign-off command ran on both layouts before the project's own
checks and the hand-off views ran on the ECO's. ``make signoff`` took 33
minutes, and the views, the latency runs and the refusals together 6.
``runs/r102_release.txt`` and ``runs/r102_release_1_1.txt`` have the
reports' lines, and ``runs/signoff.csv`` the figures that the run recorded
for both configurations (the rows of ``henc`` are unchanged).

In the ECO's stage of this run the splice found 8 nets routed (4 of them
rerouted), 8 removed and 46,903 unchanged, and ``flow/eco_finish.tcl`` found
the four ``clk1`` pins of the buffer banks on tie-low outputs with no clock,
the other 16 SRAM clock pins on ``clk``, and no antenna violation or router
marker.

The rebuilt layout of release 1.1 is the same, byte for byte in its final
DEF and netlist, as that of release run r100 (SHA-1 3203eb9a9b92 and
2ddb60645692), with r100's figures: 36,397 synthesized cells, +0.227 ns of
setup at ss, +0.100 ns of hold at ff, no router markers. The ECO's final DEF
is the same as that of record r101b.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - verdict
   * - ``signoff/henc.toml``
     - release 1.1, rebuilt
     - ``SIGNOFF PASS henc: 29 passed`` (frozen, rebuilt, levels, faults
       and record not applicable)
   * - ``signoff/henc_eco.toml``
     - release 1.1.1, the ECO's
     - ``SIGNOFF PASS henc_eco: 30 passed`` (rebuilt, levels, faults and
       record not applicable)

The record check writes the figures rather than comparing them in a
recording run. The project's own checks pass on the ECO's layout: the
floorplan and scan check with fill and decap cells aside, the scan shift
through all nine chains of its netlist, the four-state reset simulation of
the patched RTL, the reset trees, the clock tree report (every clock pin
within 135 ps at tt, worst 118.8 ps, the four tied ``clk1`` pins listed as
taking no clock), the SRAM pin report (inputs within 0.3 ns at ss, worst
0.150 ns; read pins within 24.8 fF, worst 9.24 fF), and the equivalence of
its netlist, with the 1,296 clock gate copies folded, with the patched RTL.
``make views-check`` passes, and the views give the sign-off's slack at
every corner in both modes. ``make eco-latency`` gives the same figures on
the patched RTL and the ECO's netlist as release 1.1 (781, 721, 930 and 959
cycles, 1,024 a block), and ``make eco-refusals`` stops on each of its three
bad inputs.

The ECO's goals
---------------

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - release 1.1.1
   * - power on the workload (estimate)
     - at most 99.3 mW, 5% below r100
     - 98.27 mW, 6.0% below 104.59 mW
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - frozen against the layout of release 1.1: ports, placement, base
       layers, pins, pin order, outline, met5, via4
     - no change
     - no change; 16 nets rerouted (8 routed, 8 removed)

Power by group
--------------

.. list-table:: Power on the workload, sign-off's power check (mW, estimates)
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.1.1
   * - SRAMs
     - 70.92
     - 64.78
   * - clock tree
     - 14.99
     - 14.81
   * - flip-flops
     - 10.89
     - 10.89
   * - other logic
     - 7.78
     - 7.78
   * - leakage (in the groups above)
     - 0.10
     - 0.10
   * - total
     - 104.59
     - 98.27

The four ``clk1`` pins took 6.14 mW, 1.53 mW each, which is the Liberty
view's 9.59 pJ on each of the two edges of a cycle at 80 MHz. The eight
clock buffers that fed them and their wires took 0.18 mW. The workload's energy falls from
34.82 to 32.72 uJ over the same 332,953 ns.

Worst paths
-----------

From the sign-off's timing reports of both configurations in this run
(``scripts/path_summary.py build/signoff/henc/timing`` and
``build/signoff/henc_eco/timing``). The sign-off lists five paths for each
path group, so these are the five worst of each mode at ss for setup and at
ff for hold. Slack on a path with an SRAM on it is an estimate.

.. list-table:: Five worst paths of each mode and check, release 1.1 rebuilt against release 1.1.1 (ns)
   :header-rows: 1

   * - mode, corner, check
     - start
     - end
     - release 1.1
     - release 1.1.1
     - SRAM model on the path
   * - func, ss_100C_1v60, setup (clk)
     - ``u_engine.u_builder.u_merge.g_node[1].u_node.head_entry[10]$_DFF_P_``
     - ``u_engine.u_builder.u_tree.queued[6]$_DFFE_PP_``
     - +0.227
     - +0.228
     - no
   * - func, ss_100C_1v60, setup (clk)
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - +0.331
     - +0.331
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - ``u_engine.u_builder.u_merge.g_node[1].u_node.head_entry[10]$_DFF_P_``
     - ``u_engine.u_builder.u_tree.queued[7]$_DFFE_PP_``
     - +0.333
     - +0.334
     - no
   * - func, ss_100C_1v60, setup (clk)
     - ``u_engine.u_scorer.best_entry[0]$_DFFE_PP_``
     - ``u_engine.u_canon.next_code[10][8]$_DFFE_PP_``
     - +0.341
     - +0.372
     - no
   * - func, ss_100C_1v60, setup (clk)
     - ``u_engine.u_builder.u_tree.depth[10][4]$_DFFE_PP_``
     - ``u_engine.u_builder.u_tree.depth[3][7]$_DFFE_PP_``
     - +0.350
     - +0.382
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - ``lit_page``
     - ``u_intake.page_q$_DFF_P_``
     - +0.101
     - +0.104
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - ``lit_data[1]``
     - ``u_intake.data_q[1]$_DFF_P_``
     - +0.114
     - +0.113
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - ``u_engine.u_header.g_map[0].bits0[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][0]$_DFF_P_``
     - +0.115
     - +0.115
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - ``u_engine.u_header.g_map[10].bits0[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][20]$_DFF_P_``
     - +0.121
     - +0.121
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - ``u_engine.u_header.g_map[0].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][1]$_DFF_P_``
     - +0.121
     - +0.121
     - no
   * - shift, ss_100C_1v60, setup (path)
     - ``u_control.u_slave.req_index[3]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[22]$_DFFE_PP_``
     - +13.693
     - +13.693
     - no
   * - shift, ss_100C_1v60, setup (path)
     - ``u_control.u_slave.req_index[3]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[18]$_DFFE_PP_``
     - +13.713
     - +13.713
     - no
   * - shift, ss_100C_1v60, setup (path)
     - ``u_control.u_slave.req_index[3]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[14]$_DFFE_PP_``
     - +13.718
     - +13.718
     - no
   * - shift, ss_100C_1v60, setup (path)
     - ``u_control.u_slave.req_index[3]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[15]$_DFFE_PP_``
     - +13.739
     - +13.739
     - no
   * - shift, ss_100C_1v60, setup (path)
     - ``u_control.u_slave.req_index[3]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[20]$_DFFE_PP_``
     - +13.751
     - +13.751
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - ``lit_page``
     - ``u_intake.page_q$_DFF_P_``
     - +0.101
     - +0.104
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - ``lit_data[1]``
     - ``u_intake.data_q[1]$_DFF_P_``
     - +0.114
     - +0.113
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - ``u_engine.u_header.g_map[0].bits0[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][0]$_DFF_P_``
     - +0.115
     - +0.115
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - ``u_engine.u_header.g_map[10].bits0[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][20]$_DFF_P_``
     - +0.121
     - +0.121
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - ``u_engine.u_header.g_map[0].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][1]$_DFF_P_``
     - +0.121
     - +0.121
     - no

The worst setup path at ss is the same in both. The two paths from the
scorer and the tree's depth counts gained 31 and 32 ps because their
capturing registers hang on ``clknet_4_7__f_clk`` and ``clknet_4_9__f_clk``,
two of the four leaf nets that lost the relay of a ``clk1`` pin and were
routed again. The worst hold path at ff, from ``lit_page`` into the intake,
gained 3 ps because the port budget follows the registers' mean arrival of
``clk``, which came 1 ps earlier.

.. list-table:: Worst slack by corner and mode, sign-off (ns)
   :header-rows: 1

   * - corner
     - mode
     - setup, 1.1
     - setup, 1.1.1
     - hold, 1.1
     - hold, 1.1.1
   * - ss_100C_1v60
     - func
     - +0.227
     - +0.228
     - +0.518
     - +0.528
   * - ss_100C_1v60
     - shift
     - +13.693
     - +13.693
     - +0.518
     - +0.528
   * - tt_025C_1v80
     - func
     - +2.189
     - +2.191
     - +0.209
     - +0.215
   * - tt_025C_1v80
     - shift
     - +16.753
     - +16.753
     - +0.209
     - +0.215
   * - ff_n40C_1v95
     - func
     - +2.868
     - +2.869
     - +0.100
     - +0.104
   * - ff_n40C_1v95
     - shift
     - +17.992
     - +17.992
     - +0.100
     - +0.104

Clock insertion delay and skew
------------------------------

From ``make clock-tree`` on the sign-off's extracted wires of each layout.
Insertion delay is the arrival at the registers from the clock pin, skew the
spread over the registers and the SRAM clock pins in use.

.. list-table:: Clock arrivals at the registers (ns)
   :header-rows: 1

   * - clock, corner
     - 1.1: min, mean, max
     - 1.1 skew
     - 1.1.1: min, mean, max
     - 1.1.1 skew
   * - ``clk``, ss_100C_1v60
     - 3.321, 3.463, 3.637
     - 0.316
     - 3.322, 3.460, 3.637
     - 0.315
   * - ``clk``, ff_n40C_1v95
     - 1.196, 1.249, 1.298
     - 0.103
     - 1.196, 1.248, 1.298
     - 0.102
   * - ``hclk``, ss_100C_1v60
     - 1.174, 1.177, 1.183
     - 0.009
     - 1.174, 1.177, 1.183
     - 0.009
   * - ``hclk``, ff_n40C_1v95
     - 0.423, 0.425, 0.427
     - 0.004
     - 0.423, 0.425, 0.427
     - 0.004

The SRAM clock pins in use take ``clk`` between 3.378 and 3.630 ns at ss and
between 1.228 and 1.293 ns at ff in both layouts; release 1.1 has 20 of
them, of which the four ``clk1`` pins of the buffer banks were idle, and
release 1.1.1 has 16, the four now taking no clock. Port skew at ss is
0.107 ns in release 1.1 and 0.109 ns in release 1.1.1.

.. list-table:: Worst pin inside the clock trees, ``make clock-tree``
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.1.1
   * - ss
     - 446.2 ps, ``u_buffer.buf_bank0.u_macro_clk1_buffer/A``
     - 432.6 ps, ``antload2/A`` and ``clkbuf_0_hclk/A`` (the root of
       ``hclk``, 432.6 ps in release 1.1 as well)
   * - tt
     - 305.6 ps, the same pin
     - 262.4 ps, the same two pins
   * - ff
     - 212.8 ps, the same pin
     - 189.0 ps, the same two pins

The worst clock pin (a sink) is 118.8 ps at tt and 200.6 ps at ss in both,
at ``u_control.u_regs.u_literals.count[18]``. The trees count 2,139 cell
inputs and 9,249 clock pins in release 1.1, and 2,131 and 9,245 in release
1.1.1: the eight buffers and the four ``clk1`` pins left them.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
   * - wire length, vias
     - 2,601,469 um, 430,453
     - 2,601,293 um, 430,516
   * - static IR drop, ideal straps (estimate)
     - 0.021%
     - 0.019%
   * - reset trees at ss: core spread, bus spread
     - 1.903, 0.036 ns (r100, not run on release 1.1 here)
     - 1.901, 0.037 ns
   * - drivers without parasitics in the views' SPEF (tie outputs, other
       outputs, nets without wire)
     - 504 (143, 93, 268), r100
     - 508 (139, 101, 268)
   * - coverage, mutants
     - 100%, 99.64%; 27 of 30, 19 of 20
     - 100%, 99.64%; 27 of 30, 19 of 20 (survivors 9, 10, 24, 105)

The views' SPEF holds four tie outputs fewer without a net, the low outputs
that now drive ``clk1``, and eight outputs more, the clock buffers whose
outputs drive nothing.

Not run
-------

``make merge-proof`` and the packer-path unit bench were not run on the
patched RTL, whose change lies outside both. The synthesis of the patched
RTL, which serves only as the reference of the equivalence checks, keeps 20
register bits of ``u_canon.next_code`` that the synthesis of release 1.1
removed as constant (record r101).
