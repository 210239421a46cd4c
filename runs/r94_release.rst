r94 Release 1.0.1
=================

The release run took a clean clone of commit 65a6730 and ran ``make signoff
THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in it, then ``make views
views-check THREADS=8``, so that every stage from the memory list and
synthesis to the GDS was rebuilt from committed files before the sign-off
command, the project's own checks and the hand-off views ran on that layout.
It took 23 minutes. The layout is the same, byte for byte in its final DEF
and netlist, as that of r93 (record r90), which was built from the same
flow. ``runs/r94_release.txt`` has the report's lines, and
``runs/signoff.csv`` the figures it recorded. A second whole sign-off of the
same build from the checkout that holds those figures, without
``--record`` (r95), gives ``SIGNOFF PASS henc: 30 passed``, the record check
passing against them.

The sign-off command's verdict is ``SIGNOFF PASS henc: 29 passed``, with the
record check writing the figures rather than comparing them. The project's
own checks pass on the same layout: the floorplan and scan check, the scan
shift through all nine chains of the final netlist (0 wrong bits), the
four-state reset simulation, the reset trees, the clock tree report (every
clock pin within 135 ps at tt, worst 106.3 ps) and the SRAM pin report
(every input within 0.3 ns at ss, worst 0.18 ns; every read pin within
24.8 fF, worst 9.08 fF). ``make views-check`` passes: the SDC files stand
alone, and the views give the sign-off's slack at every corner in both
modes. ``make latency-netlist`` on the final netlist gives the RTL's
figures (791, 726, 939 and 959 cycles, 1,024 a block).

Worst paths
-----------

From the sign-off's timing reports of this run
(``scripts/path_summary.py build/signoff/henc/timing``). The sign-off lists
five paths for each path group, so these are the five worst of each mode.
Slack on a path with an SRAM on it is an estimate.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack ns
     - start
     - end
     - SRAM model on the path
   * - func, ss_100C_1v60, setup (clk)
     - +0.352
     - ``u_buffer.buf_bank2.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.441
     - ``u_buffer.buf_bank2.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.454
     - ``u_engine.u_builder.u_merge.words[2][0]$_DFFE_PN0P_``
     - ``u_engine.u_builder.u_merge.count[3][2]$_DFF_PN0_``
     - no
   * - func, ss_100C_1v60, setup (clk)
     - +0.487
     - ``u_buffer.buf_bank2.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.504
     - ``u_buffer.buf_bank2.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
   * - func, ff_n40C_1v95, hold (clk)
     - +0.108
     - ``lit_half``
     - ``u_intake.half_q$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.114
     - ``lit_data[5]``
     - ``u_intake.data_q[5]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.118
     - ``u_packer.u_queue.g_entry[26].value[30]$_DFF_P_``
     - ``u_packer.u_queue.g_entry[30].value[30]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.120
     - ``u_engine.u_header.g_map[13].bits1[2]$_DFF_P_``
     - ``u_engine.u_header.map_hold[2][27]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.122
     - ``u_engine.u_header.g_entry[3].chunk[8]$_DFF_P_``
     - ``u_engine.u_header.g_entry[0].chunk[8]$_DFF_P_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.476
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_full.count[30]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.507
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_cached.count[31]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.516
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[31]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.538
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_cached.count[30]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.550
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_cached.count[24]$_DFF_PN0_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.108
     - ``lit_half``
     - ``u_intake.half_q$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.114
     - ``lit_data[5]``
     - ``u_intake.data_q[5]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.118
     - ``u_packer.u_queue.g_entry[26].value[30]$_DFF_P_``
     - ``u_packer.u_queue.g_entry[30].value[30]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.120
     - ``u_engine.u_header.g_map[13].bits1[2]$_DFF_P_``
     - ``u_engine.u_header.map_hold[2][27]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.122
     - ``u_engine.u_header.g_entry[3].chunk[8]$_DFF_P_``
     - ``u_engine.u_header.g_entry[0].chunk[8]$_DFF_P_``
     - no

Clocks
------

From ``make clock-tree`` on the sign-off's extracted wires
(``build/henc/7_signoff_clocks.txt``). Insertion delay is counted from the
clock pin of the block to the clock pins of the registers; the skew is the
spread of those arrivals, gated registers included.

.. code-block:: text

   clock tree report: reading build/henc/7_signoff_arrivals.tsv
   clock  corner registers gates SRAMs  min ns mean ns  max ns skew ns         SRAM ns  idle
   clk    slow       10756  1305    16   3.170   3.301   3.492   0.322    3.188..3.440     4
   clk    fast       10756  1305    16   1.157   1.212   1.270   0.113    1.192..1.266     4
   hclk   slow          51     0     0   1.116   1.121   1.126   0.009               -     0
   hclk   fast          51     0     0   0.403   0.406   0.408   0.004               -     0
   clock tree report: every sink clocked, SRAMs within the registers' arrivals (clock pins of ports with a tied chip select not judged)

.. list-table:: Release 1.0 (r87) against release 1.0.1 (r94)
   :header-rows: 1

   * - figure
     - r87 (commit c002b18)
     - r94 (commit 65a6730)
   * - setup at ss, tt, ff (estimates on SRAM paths)
     - +0.275, +2.21, +2.88 ns
     - +0.352, +2.37, +2.99 ns
   * - hold at ff
     - +0.098 ns
     - +0.108 ns
   * - removal at ff, recovery at ss (func)
     - +0.153, +5.862 ns
     - +0.179, +8.321 ns
   * - clock-pin slew at tt, port skew at ss
     - 148.9 ps, 0.244 ns
     - 106.3 ps, 0.109 ns
   * - worst read pin load, worst SRAM input slew at ss
     - 26.3 fF, 0.19 ns
     - 9.1 fF, 0.18 ns
   * - core reset tree: depth, spread at ss
     - 1 to 15 cells, 5.02 ns
     - 6, 0.60 ns
   * - power on the workload, IR drop (estimates)
     - 111.8 mW, 0.034%
     - 111.7 mW, 0.027%
   * - standard cells of synthesis (macros not counted), cell area after
       layout
     - 41,493, 608,021 um2
     - 41,493, 620,982 um2
   * - decoupling cells
     - none
     - 38,537
   * - views: setup at ss against the sign-off
     - +0.075 against +0.275 ns
     - +0.352 against +0.352 ns

Figures on SRAM paths, power and IR drop rest on the SRAM's typical-only
Liberty view and are estimates; the IR drop takes the met5 straps as ideal
supplies. Not run in this release run: ``make merge-proof`` (run in r88 on
the same RTL) and the packer-path latency on a netlist, whose bench needs
the RTL's units.
