r119 Release 1.4
================

Release 1.4 is one layout of the whole block that signs off in two speed
grades: the 80 MHz product (``signoff/henc.toml``) and the 90 MHz grade
(``signoff/henc90.toml``, 11.111 ns). Its RTL carries the four changes of
record r118 and ``REVISION`` 0x00010400, and its spare plan puts five sets
and three strong buffers at the read data registers (design review rows
R13-1 to R13-4, DR-13 to DR-17). This record is its release run.

The run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of commit d7f2a01, with the build folder empty, then
``make views views-check route-picture slave-picture latency-netlist``,
``make sram-access`` and ``make clock-power-split`` in the same clone.
``make signoff`` took 36 min 46 s and exited 0: the sign-off gives
``SIGNOFF PASS henc: 29 passed`` and ``SIGNOFF PASS henc90: 29 passed``
(frozen, rebuilt, levels, faults and record not applicable in a recording
run) on the one layout, and every project check passes on it. The final
DEF (SHA-1 56fbee606095) is the one of run h in record r118, and the final
netlist has SHA-1 d8cc839aaead. The report excerpt is in
``r119_release.txt``. ``signoff/pending`` is empty.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - check
     - 80 MHz product
     - 90 MHz grade
   * - sign-off
     - ``SIGNOFF PASS henc: 29 passed``
     - ``SIGNOFF PASS henc90: 29 passed``
   * - setup at ss, tt, ff
     - +0.952, +2.790, +3.259 ns
     - +0.258, +1.426, +1.895 ns
   * - hold at ff, both modes
     - +0.121 ns
     - +0.121 ns
   * - power on the workload (goal)
     - 83.42 mW (85.0)
     - 93.77 mW (95.6)
   * - static IR drop
     - 0.026%
     - 0.030%
   * - reset trees: core spread at ss, recovery at ss, removal at ff
     - 0.223 ns, +7.532 ns, +0.886 ns
     - 0.223 ns, +6.143 ns, +0.886 ns
   * - SRAM port gate enables: setup at ss, hold at ff
     - +3.396 ns, +0.605 ns
     - +2.007 ns, +0.605 ns
   * - floorplan and scan check, scan shift of the final netlist,
       four-state reset of the RTL
     - pass, pass, pass
     - the same layout and netlist
   * - clock tree
     - 0 clock pins over 135 ps and 0 tree pins over 150 ps at tt (worst
       121.7 and 131.4 ps)
     - the same trees
   * - SRAM pins
     - inputs 0.180 ns at ss (0.3), read pins 10.18 fF (24.8)
     - the same pins
   * - folded equivalence, spare report, clock rule's spacing, spare reach,
       abstract
     - pass, pass, 0 pairs, pass, equal to release 1.2's
     - the same layout
   * - views and their readback
     - pass, +0.952 ns setup at ss on the views
     - pass, +0.258 ns setup at ss on the views

Endpoints after the changes
---------------------------

Record r117 gave the failing endpoints of release 1.3 at 90 MHz. On the
release layout no endpoint fails in either grade. The table groups the
endpoints within 0.5 ns at 90 MHz in the same way (``flow/endpoint_report.tcl``
on the run's ss parasitics, ``scripts/endpoint_table.py --under 0.5``).

.. list-table:: Endpoints within 0.5 ns at 90 MHz on release 1.4's layout (r119, sign-off parasitics, router timer)
   :header-rows: 1

   * - class
     - start unit
     - end unit
     - endpoints
     - worst ns 90 MHz
     - worst ns 80 MHz
     - depth median (max)
     - net delay share
   * - half-cycle
     - ``u_buffer``
     - ``u_packer.u_lookup``
     - 15
     - +0.258
     - +0.952
     - 11 (14)
     - 3%
   * - port
     - ``port lit_valid``
     - ``u_intake``
     - 1
     - +0.296
     - +1.660
     - 7 (7)
     - 1%
   * - port
     - ``port lit_end``
     - ``u_intake``
     - 1
     - +0.314
     - +1.678
     - 8 (8)
     - 2%
   * - register
     - ``u_engine.u_builder``
     - ``u_engine.u_scorer``
     - 2
     - +0.406
     - +1.795
     - 18 (19)
     - 1%
   * - register
     - ``u_engine.u_builder``
     - ``u_engine.u_builder``
     - 3
     - +0.409
     - +1.798
     - 20 (20)
     - 0%
   * - register
     - ``u_control.u_regs``
     - ``u_control.u_regs``
     - 4
     - +0.457
     - +1.845
     - 25 (26)
     - 0%
   * - register
     - ``u_engine.u_builder``
     - ``u_engine.u_expander``
     - 1
     - +0.468
     - +1.857
     - 21 (21)
     - 1%
   * - register
     - ``u_engine.u_scorer``
     - ``u_engine.u_scorer``
     - 1
     - +0.481
     - +1.870
     - 22 (22)
     - 0%

Power by group
--------------

.. list-table:: Power on the workload, tt_025C_1v80 (mW, estimates on the SRAM's typical-only model)
   :header-rows: 1

   * - group
     - release 1.3 at 80 MHz (r115)
     - release 1.4 at 80 MHz
     - release 1.4 at 90 MHz
   * - SRAMs
     - 49.35
     - 49.35
     - 55.51
   * - clock tree
     - 16.50
     - 15.95
     - 17.93
   * - flip-flops
     - 10.90
     - 10.56
     - 11.86
   * - other logic
     - 7.65
     - 7.56
     - 8.47
   * - total (goal)
     - 84.40 (85.0)
     - 83.42 (85.0)
     - 93.77 (95.6)

The 90 MHz figures are the same workload at 11.111 ns, each SRAM counted
with 4.5 mW in place of 4 mW for the grade. The flip-flops fall with the 85
registers that the canonical code unit, the expander and the intake no
longer hold (9,164 against 9,249 in synthesis), and the clock tree with
them (below). Release 1.4's clock group is reported against r115's
16.50 mW, with the locked power goals as the bar (design review rows DR-17
and R13-3).

Clock tree
----------

.. list-table:: Clock trees of ``clk`` on the sign-off's extracted wires
   :header-rows: 1

   * - figure
     - aim
     - release 1.3 (r115)
     - release 1.4 (r119)
   * - clock group power at 80 MHz
     - reported against 16.50 mW
     - 16.497 mW
     - 15.951 mW
   * - insertion delay at ss, mean
     - at most 3.6 ns
     - 3.192 ns
     - 3.479 ns
   * - skew at ss
     - reported
     - 0.499 ns
     - 0.451 ns
   * - insertion delay and skew at ff
     -
     - 1.187 ns, skew 0.184 ns
     - 1.295 ns, skew 0.168 ns
   * - worst clock pin at ss, tt, ff
     - 135 ps at tt
     - 197.9, 123.0, 92.9 ps
     - 190.7, 121.7, 93.3 ps
   * - worst pin inside the trees at ss, tt, ff
     - 150 ps at tt
     - 225.9, 138.6, 97.3 ps
     - 210.6, 131.4, 95.0 ps
   * - clock gates and gate copies on the trees
     -
     - 208 gates, 1,102 copies
     - 208 gates, 1,013 copies
   * - leaf buffers and their splits
     -
     - 583 and 73, 9.26 mW
     - 493 and 79, 8.95 mW
   * - splits of the root, trunk and fan-out levels
     -
     - 39, 1.35 mW
     - 41, 1.38 mW
   * - SRAM clock relays' drive buffers and repeaters
     -
     - 28, 0.96 mW
     - 34, 1.05 mW
   * - tree wire (tt)
     -
     - 22.34 pF
     - 23.89 pF
   * - port skew at ss
     - 0.5 ns
     - 0.134 ns
     - 0.177 ns

The far read ports' relays take three repeaters from this release on (34
cells against 28), and the SRAM pins in use arrive at 3.410 to 3.562 ns at
ss, within the registers' 3.226 to 3.677 ns. The worst setup path of the
90 MHz grade is the half-cycle read from ``buf_bank0`` to ``code_table1``'s
port 1 address, launched at 3.623 ns after the falling edge and captured at
3.331 ns after the rising edge, which is where the skew costs a path
(design review row R13-1). The tree aims the buffer banks' port 0 clocks at
the early end of the registers' range and the code tables' read ports at
the late end. The worst hold path of each grade, in the header's change map, is
launched at 1.161 ns and captured at 1.327 ns at ff, so the skew costs it
0.17 ns less the common path's pessimism. Hold was repaired to 0.1 ns at
the clock tree stage and meets at +0.121 ns.

Worst paths
-----------

From the sign-off's timing reports (``scripts/path_summary.py`` on each
configuration's timing folder), the five worst paths of each mode and check.
The clock columns give the clock's arrival at the launching and the
capturing pin, from their edges.

80 MHz product (``henc``):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack ns
     - start
     - end
     - SRAM model on the path
     - clock at start ns
     - clock at end ns
   * - func, ss_100C_1v60, setup (clk)
     - +0.952
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.623
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.961
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.661
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.974
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.976
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.982
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.623
     - 3.356
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][19]$_DFF_P_``
     - no
     - 1.161
     - 1.327
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][0]$_DFF_P_``
     - no
     - 1.161
     - 1.335
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[8].bits0[0]$_DFF_P_``
     - ``u_engine.u_header.map_hold[0][14]$_DFF_P_``
     - no
     - 1.171
     - 1.337
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[1].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][3]$_DFF_P_``
     - no
     - 1.185
     - 1.333
   * - func, ff_n40C_1v95, hold (clk)
     - +0.122
     - ``u_engine.u_header.g_map[10].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][21]$_DFF_P_``
     - no
     - 1.190
     - 1.332
   * - shift, ss_100C_1v60, setup (path)
     - +13.179
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[9]$_DFFE_PP_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.428
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[19]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.438
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_blocks.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.438
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_full.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.440
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][19]$_DFF_P_``
     - no
     - 1.161
     - 1.327
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][0]$_DFF_P_``
     - no
     - 1.161
     - 1.335
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[8].bits0[0]$_DFF_P_``
     - ``u_engine.u_header.map_hold[0][14]$_DFF_P_``
     - no
     - 1.171
     - 1.337
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[1].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][3]$_DFF_P_``
     - no
     - 1.185
     - 1.333
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.122
     - ``u_engine.u_header.g_map[10].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][21]$_DFF_P_``
     - no
     - 1.190
     - 1.332

90 MHz grade (``henc90``):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack ns
     - start
     - end
     - SRAM model on the path
     - clock at start ns
     - clock at end ns
   * - func, ss_100C_1v60, setup (clk)
     - +0.258
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.623
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.267
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.661
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.280
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.282
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.288
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.623
     - 3.356
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][19]$_DFF_P_``
     - no
     - 1.161
     - 1.327
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][0]$_DFF_P_``
     - no
     - 1.161
     - 1.335
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[8].bits0[0]$_DFF_P_``
     - ``u_engine.u_header.map_hold[0][14]$_DFF_P_``
     - no
     - 1.171
     - 1.337
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[1].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][3]$_DFF_P_``
     - no
     - 1.185
     - 1.333
   * - func, ff_n40C_1v95, hold (clk)
     - +0.122
     - ``u_engine.u_header.g_map[10].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][21]$_DFF_P_``
     - no
     - 1.190
     - 1.332
   * - shift, ss_100C_1v60, setup (path)
     - +13.179
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[9]$_DFFE_PP_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.428
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[19]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.438
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_blocks.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.438
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_full.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.440
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][19]$_DFF_P_``
     - no
     - 1.161
     - 1.327
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[9].bits1[5]$_DFF_P_``
     - ``u_engine.u_header.map_hold[5][0]$_DFF_P_``
     - no
     - 1.161
     - 1.335
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[8].bits0[0]$_DFF_P_``
     - ``u_engine.u_header.map_hold[0][14]$_DFF_P_``
     - no
     - 1.171
     - 1.337
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[1].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][3]$_DFF_P_``
     - no
     - 1.185
     - 1.333
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.122
     - ``u_engine.u_header.g_map[10].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][21]$_DFF_P_``
     - no
     - 1.190
     - 1.332

Spares and the REVISION patch ties
----------------------------------

The layout holds 598 spare gates and 46 ties in 22 clusters. ``bus1``, at
the bus slave's read data registers, holds five sets and three ``buf_8``
(64 gates and 5 ties). ``make spare-reach``:

.. list-table:: Free spares within 150 um of each read data register
   :header-rows: 1

   * - kind
     - needed (R13-4)
     - release 1.3 (r115)
     - release 1.4, fewest at any register
     - nearest, worst register
   * - ``mux2``
     - 15
     - 12
     - 21
     - 53.3 um
   * - ``nand2``
     - 10
     - 8
     - 14
     - 51.0 um
   * - ``nor2``
     - 10
     - 8
     - 14
     - 53.3 um
   * - ``inv``
     - 10
     - 8
     - 14
     - 64.4 um
   * - strong buffer
     - 3
     - 2
     - 4
     - 57.2 um

Every register at an output port has a cluster within 150 um (worst
104.6 um, a scan output), every unit keeps at least 1.08% of its cells as
free spare gates, release 1.2.1's 23-gate patch replays on free spares
within 67.3 um, and the eight REVISION patch ties stand within 46.5 um of
their registers with their high outputs free.

Bench and RTL
-------------

``REVISION`` reads 0x00010400 on the RTL and at gate level. The locked
top-level bench files are unchanged; ``tb/henc_revision.svh`` gives the
expected value. The unit bench changes and the checks added with the RTL
changes are in record r118 (the intake unit bench's first-beat window, the
reach check bound into the canonical code unit, the second-slot check of
``make sram-reads``). The bench passes its 12 runs at 12.5 ns in ``henc``
and at 11.111 ns in ``henc90``, on the RTL and at gate level on the
synthesized and final netlists. Coverage is 100% of lines and 99.64% of
branches (99.76% at 11.111 ns), and the mutants are caught 27 of 30 and 18
of 20 in both configurations, with one more of the 30 and two more of the
20 proved equivalent by the sign-off.

The survivors of this draw are 9, 10, 26, 106 and 108. 9, 10 and 26 are
release 1.3's 9, 10 and 25 (the tree's ``fetch2_valid`` without a reset,
the scorer's ``choice_method`` in ``BASE``, the merge slot's gate on the
inverted clock), and 108 is release 1.3's 106 (the rank limit during
``PREP``), renumbered by the changed RTL. 106 is new and lands in the
restructured canonical code unit: ``init_busy`` held at 1 in the load of
entry 3. Outside the walk ``init_index`` is 2 after a reset and 12 after a
walk, never 3, so the term is never true there, and no test, in the locked
bench or in a unit bench, can tell the mutant apart (record r118). The
mutant check passes with it, so nothing is listed in ``signoff/pending``.

Latencies
---------

``make latency-netlist`` on the RTL and the final netlist gives the same
blocks in the same cycles: 781 cycles sustained, 721 for short blocks after
full ones, 930 and 959 after output stalls of 200 and 400 cycles, and 1,024
cycles a block, the figures of release 1.3. The sign-off's bench at
11.111 ns gives 778 sustained and the same 930, 959 and 1,024. The
packer-path unit bench gives 7 cycles at seed 2 and 6 at seeds 1 and 3, as
in release 1.3.

Routing
-------

The detailed route ends with no router marker, no antenna violation and no
open or short; routing, DRC, LVS and antenna pass in both configurations.
Wire length 2,543,421 um, standard cell area 564,954 um2, 50,805 placed
cells, 36,271 cells in synthesis (the sign-off's count; 37,535 in release
1.3).

Not checked
-----------

Power, SRAM paths and IR drop are estimates on the SRAM's typical-only
model, and the IR drop takes the met5 straps as ideal supplies. The
packer-path latency is measured on the RTL only. The bound checks of the
canonical code unit and of the second slot do not run in the sign-off's
bench, whose design check refuses a bench file that binds into a unit.

A second sign-off of the same layout against the recorded figures (r120,
``signoff run signoff/henc.toml -j 10`` and then ``signoff/henc90.toml`` in
the same clone) gives ``SIGNOFF PASS henc: 30 passed`` and ``SIGNOFF PASS
henc90: 30 passed``, the record check passing 20 of 20 in each.
