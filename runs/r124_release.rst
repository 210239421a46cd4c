r124 Release 1.4.1
==================

Release 1.4.1 adds the ``STATUS`` register at 0x030 and sets ``REVISION``
to 0x00010401 by a metal-only ECO on release 1.4's routed layout
(Further-HENC specification, Release 1.4.1; design review rows DR-18 to
DR-21 and R14-1). Record r123 follows the ECO's attempts. This record is
its release run.

The run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of commit a0696de, with the build folder empty, then
``make views views-check eco-report eco-picture route-picture
slave-picture latency-netlist sram-access clock-power-split`` in the same
clone (``make eco-report`` with the report script of commit fd89dd0,
since that of a0696de stopped on the timer's format of the worst paths;
the layout's inputs did not change). ``make signoff`` took 40 min 22 s and
exited 0. It rebuilt release
1.4 from commit d7f2a01 and found its final DEF byte for byte that of
r119 (SHA-1 56fbee606095), applied the ECO, and gives ``SIGNOFF PASS
henc_eco: 30 passed`` and ``SIGNOFF PASS henc90_eco: 30 passed`` (rebuilt,
levels, faults and record not applicable in a recording run) on the one
ECO layout. Every project check passes on it. The ECO's final DEF has
SHA-1 8ac93d4eeb24, the same as the development build's, and its final
netlist ea99a63a0a5a. The report excerpt is in ``r124_release.txt``, and
``signoff/pending`` is empty. A second whole sign-off of the same layout
in the same clone against the renewed ``runs/signoff.csv`` (r125, ``make
signoff THREADS=8 SIGNOFF_JOBS=10``, 36 min 30 s) gives ``SIGNOFF PASS
henc_eco: 31 passed`` and ``SIGNOFF PASS henc90_eco: 31 passed`` (record
20 of 20 in each), and every project check passes again.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - check
     - 80 MHz product (``henc_eco``)
     - 90 MHz grade (``henc90_eco``)
   * - sign-off
     - ``SIGNOFF PASS henc_eco: 30 passed``
     - ``SIGNOFF PASS henc90_eco: 30 passed``
   * - frozen against the rebuilt release 1.4
     - pass: ports, clock trees, placement, base layers, pins, pin order,
       outline, met5 and via4 unchanged
     - the same layout
   * - goals: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed (the sign-off's ``nets_rerouted``)
     - 145: 9 new, 136 of the base
     - the same
   * - setup at ss, tt, ff
     - +0.922, +2.790, +3.259 ns
     - +0.227, +1.426, +1.895 ns
   * - hold at ff, both modes
     - +0.121 ns
     - +0.121 ns
   * - power on the workload (goal)
     - 83.47 mW (85.0)
     - 93.82 mW (95.6)
   * - static IR drop
     - 0.026%
     - 0.030%
   * - reset trees: core spread at ss, recovery at ss, removal at ff
     - 0.223 ns, +7.549 ns, +0.886 ns
     - 0.223 ns, +6.160 ns, +0.886 ns
   * - SRAM port gate enables: setup at ss, hold at ff
     - +3.396 ns, +0.607 ns
     - +2.007 ns, +0.607 ns
   * - floorplan and scan check, scan shift of the final netlist,
       four-state reset of the patched RTL
     - pass, pass, pass
     - the same layout and netlist
   * - clock tree
     - 0 clock pins over 135 ps and 0 tree pins over 150 ps at tt (worst
       121.7 and 131.4 ps)
     - the same trees
   * - SRAM pins
     - inputs 0.180 ns at ss (0.3), read pins 10.18 fF (24.8)
     - the same pins
   * - folded equivalence with the patched RTL, spare report, clock rule's
       spacing, abstract against release 1.2's
     - pass, pass, pass, equal
     - the same layout
   * - spare reach (``make spare-reach``) and its refusal on release 1.4's
       tie
     - pass; the refusal fails on bit 0's tie alone, as it must
     - the same layout
   * - ECO refusals (``make eco-refusals``)
     - every bad input stopped the edit with its message, and the
       identity check stopped on another SHA-1
     - the same scripts

Frozen layout and masks
-----------------------

The ``[frozen]`` check compares the ECO layout with release 1.4's final
DEF as rebuilt in ``build/base``. It keeps the ports, the clock trees, the
placement, the base layers (the same cells in the same places, fill and
decoupling cells included), the pins and their order, and the outline, and
it holds met5 and via4 unchanged. ``netlist`` and ``logic`` are not kept,
since nine spare gates take logic, their inputs leave the spare ties for
design nets and patch bit 0 moves to its tie's high output. A run of the
same check with every layer listed (not part of the release) shows the
masks that a re-spin of release 1.4 needs: li1 (115 nets), mcon (115),
met1 (145), via (144), met2 (144), via2 (142), met3 (142), via3 (132) and
met4 (132). met5 and via4, which carry the supply straps, keep release
1.4's masks.

Used spares
-----------

Each used spare with the worst setup and hold slack of the paths through
its output, at ss and ff, from ``make eco-report`` (the router's timer on
the sign-off's parasitics, one corner in a session, functional mode). Its
reach is the distance to the farthest load of its output or to the nearest
pin of each input's net. All nine drive ``hclk`` paths, so both grades
give the same figures.

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - function
     - reach um
     - setup ss / ff ns
     - hold ss / ff ns
   * - ``spare_bus1_nor2_54``
     - ``nor2_2``
     - address bits 3 and 2 low
     - 24.9
     - +3.316 / +8.273
     - +2.369 / +0.697
   * - ``spare_bus1_mux2_59``
     - ``mux2_2``
     - address bit 5 of indexes 13 to 15
     - 66.6
     - +3.316 / +8.273
     - +2.235 / +0.669
   * - ``spare_bus1_mux2_7``
     - ``mux2_2``
     - address bits 5 and 4 equal
     - 64.7
     - +2.714 / +8.115
     - +2.307 / +0.666
   * - ``spare_bus1_nor2_42``
     - ``nor2_2``
     - ``ID`` side of the local select
     - 33.9
     - +7.121 / +9.396
     - +1.578 / +0.474
   * - ``spare_bus1_inv_21``
     - ``inv_2``
     - ``REVISION`` side of the local select
     - 42.7
     - +7.121 / +9.396
     - +1.919 / +0.584
   * - ``spare_bus1_mux2_24``
     - ``mux2_2``
     - bit 10, cleared on a ``STATUS`` read
     - 30.6
     - +4.373 / +8.559
     - +1.597 / +0.453
   * - ``spare_bus1_mux2_8``
     - ``mux2_2``
     - bit 16, cleared on a ``STATUS`` read
     - 34.8
     - +4.348 / +8.551
     - +1.568 / +0.430
   * - ``spare_bus1_a21oi_9``
     - ``a21oi_2``
     - bit 0 of a local read (core reset or patch bit 0)
     - 25.4
     - +7.912 / +9.673
     - +1.233 / +0.367
   * - ``spare_bus1_mux2_36``
     - ``mux2_2``
     - bit 0, the core reset on a ``STATUS`` read
     - 48.4
     - +2.714 / +8.115
     - +1.233 / +0.367

The edit's own measure, the farthest of the pins named in the patch, is at
most 75.4 um (``spare_bus1_a21oi_9``).

Changed paths
-------------

The paths of the bus slave that the change touches, from ``make
eco-report``, worst setup and hold in the functional mode. They are
``hclk`` paths, identical at 12.5 and 11.111 ns; the shift mode adds the
difference of the period.

.. list-table::
   :header-rows: 1

   * - paths
     - setup ss / ff ns
     - hold ss / ff ns
   * - ``ahb_haddr`` to the read data and state registers
     - +2.714 / +8.115
     - +1.233 / +0.367
   * - ``ahb_hsize`` to the read data and state registers
     - +3.462 / +8.357
     - +1.376 / +0.412
   * - ``ahb_htrans`` to the read data and state registers
     - +4.499 / +8.623
     - +1.545 / +0.433
   * - ``ahb_hwrite`` to the read data and state registers
     - +4.215 / +8.566
     - +1.147 / +0.320
   * - ``core_up`` to the read data and state registers
     - +12.366 / +17.400
     - +1.528 / +0.429
   * - state to the read data and state registers
     - +12.301 / +17.387
     - +1.107 / +0.302
   * - state to ``ahb_hreadyout`` and ``ahb_hresp``
     - +7.548 / +9.516
     - +1.546 / +0.472
   * - read data registers to ``ahb_hrdata``
     - +8.383 / +9.759
     - +1.209 / +0.365

Of the 145 nets routed, 128 are timed (the rest are tie nets and the
patch tie's nets). The worst setup through one of them is the read bus
segment ``net47385`` on the half-cycle read, +0.921 ns at 80 MHz and
+0.226 ns at 90 MHz on the router's timer (+0.922 and +0.227 ns at the
sign-off), and the worst hold +0.179 ns at ff through
``u_control.u_regs.ack_rdata[2]``.

Half-cycle read at 90 MHz
-------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - slack at ss
     - launch clock at ``buf_bank0``
     - capture clock at ``code_table1``
   * - release 1.4 (r119)
     - +0.258 ns
     - 3.623 ns
     - 3.331 ns
   * - release 1.4.1 (r124)
     - +0.227 ns
     - 3.623 ns
     - 3.331 ns

The 31 ps come from one read bus net routed again because its met1 lay
over two used spares' outputs (record r123). The tree is unchanged, and
the floorplan document (Half-cycle read margin) says what a later layout
would change so that the margin comes from the floorplan and the tree
(design review row R14-1).

Worst paths
-----------

From the sign-off's timing reports (``scripts/path_summary.py`` on each
configuration's timing folder), the five worst paths of each mode and check.
The clock columns give the clock's arrival at the launching and the
capturing pin, from their edges.

80 MHz product (``henc_eco``):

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
     - +0.922
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.623
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.947
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.661
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.952
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.623
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.961
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.961
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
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
     - +0.122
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
     - +13.182
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[9]$_DFFE_PP_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.436
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[19]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.446
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_blocks.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.447
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_full.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.449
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
     - +0.122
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

90 MHz grade (``henc90_eco``):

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
     - +0.227
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.623
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.253
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table1.u_macro``
     - yes
     - 3.661
     - 3.331
   * - func, ss_100C_1v60, setup (clk)
     - +0.257
     - ``u_buffer.buf_bank0.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.623
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.266
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
     - 3.356
   * - func, ss_100C_1v60, setup (clk)
     - +0.267
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
     - 3.661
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
     - +0.122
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
     - +13.182
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[9]$_DFFE_PP_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.436
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[19]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.446
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_blocks.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.447
     - ``u_control.u_slave.req_index[1]$_DFFE_PP_``
     - ``u_control.u_regs.u_full.count[21]$_DFF_PN0_``
     - no
     - -
     - -
   * - shift, ss_100C_1v60, setup (path)
     - +13.449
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
     - +0.122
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

Power by group
--------------

From the sign-off's power check on the workload at the typical corner
(estimates on the SRAM's typical-only model).

.. list-table::
   :header-rows: 1

   * - group
     - r119, 80 MHz
     - r124, 80 MHz
     - r119, 90 MHz
     - r124, 90 MHz
   * - SRAMs
     - 49.35 mW
     - 49.35 mW
     - 55.51 mW
     - 55.51 mW
   * - clock tree
     - 15.951 mW
     - 15.957 mW
     - 17.931 mW
     - 17.937 mW
   * - flip-flops
     - 10.56 mW
     - 10.56 mW
     - 11.86 mW
     - 11.86 mW
   * - other logic
     - 7.56 mW
     - 7.60 mW
     - 8.47 mW
     - 8.52 mW
   * - total (goal)
     - 83.42 mW (85.0)
     - 83.47 mW (85.0)
     - 93.77 mW (95.6)
     - 93.82 mW (95.6)

Routing
-------

.. image:: ../doc/images/henc_eco.png

The close-up (``make eco-picture``, 0.1 um a pixel) shows the nine used
spares of ``bus1`` in red, the nets that the change adds in yellow and the
nets of release 1.4 routed again in cyan.

The ECO's first route attempt left 14 markers, the second none, and the
whole layout has no router marker and no antenna fault (the ECO's final
stage and the sign-off's routing and antenna checks). The sign-off's DRC
and LVS pass.

Function
--------

The patched bench (``eco/status_bench.patch``: the copies' include of the
expected ``REVISION`` and the control unit bench's runner pointed at the
patched copies, 0x030 replaced by 0x038 in the top-level list of unmapped
addresses and by 0x080 in the unit bench's error loop, and the new
``STATUS`` tests in the ``bus``, ``core_reset`` and ``bus_reset`` runs)
passes its 12 runs at 12.5 ns in ``henc_eco`` and at 11.111 ns in
``henc90_eco``, on the patched RTL and at gate level on the synthesized and
final netlists. On release 1.4's RTL it fails the ``bus``, ``core_reset``
and ``bus_reset`` runs (76, 350 and 32 errors at 12.5 ns). Coverage is 100%
of lines and 99.64% of branches (99.76% at 11.111 ns), and the mutants are
caught 27 of 30 and 18 of 20 in both configurations. The survivors are
release 1.4's: 10 and 11 of this draw are its 9 and 10 (the tree's
``fetch2_valid`` without a reset, the scorer's ``choice_method`` in
``BASE``), renumbered by the changed slave, and 26, 106 and 108 keep their
numbers. No mutant of the changed slave survives.

The ``equiv`` and ``rtl`` checks prove the ECO's final netlist against the
synthesis of the patched RTL and against the patched RTL, and ``make
final-equiv`` proves the folded final netlist against the patched RTL.

Views and latencies
-------------------

``make views`` and ``make views-check`` build and read back the views of
both grades from the ECO layout. The views give the sign-off's worst setup
and hold slack at every corner and in both modes within 1 ps (+0.922,
+2.790 and +3.259 ns of setup at 80 MHz and +0.227, +1.426 and +1.895 ns
at 90 MHz at ss, tt and ff; +0.121 ns of hold at ff), 320 of 320 delay
arcs are slowest at ss and fastest at ff in each grade, and the abstract
equals release 1.2's. The timer finds 1,566 drivers without parasitics in
each SPEF, none of which carries a signal (1,575 in release 1.4).

``make latency-netlist`` runs the patched bench on the patched RTL and on
the ECO's final netlist (SHA-1 ea99a63a0a5a) at 12.5 ns with the same
blocks in the same cycles: 781 cycles sustained, 721 for short blocks after
full ones, 930 and 959 after output stalls of 200 and 400 cycles, and 1,024
cycles a block, release 1.4's figures. ``make clock-power-split`` gives the
clock group as 15.957 mW, its split within 0.1% of the report.

What was not run
----------------

``make sram-access`` runs release 1.4's RTL and bench, since the change
reaches no SRAM. The packer-path bench runs on release 1.4's RTL only.
