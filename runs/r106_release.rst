r106 Release run of release 1.2
================================

Release 1.2 is signed off. The release run cloned commit 815837d into an
empty folder beside the lock, rebuilt every stage at 8 threads and ran the
sign-off and the project's checks, then the hand-off views, the pictures,
the latency runs on the final netlist and the access count::

   make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
   make views views-check route-picture latency-netlist THREADS=8
   make sram-access

``make signoff`` took 22 minutes. The final DEF is byte for byte that of the
release candidate built in the working tree (SHA-1 b913585cdcd4, record
r105). ``runs/r106_release.txt`` has the reports' lines.

::

   SIGNOFF PASS henc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check: PASS, 0 failed
   SCAN SHIFT PASS
   RESET FOUR-STATE PASS
   clock slew: 0 clock pins over 135 ps at tt
   clock slew: 0 pins inside the trees over 150 ps at tt
   sram inputs slow: 482 pins, worst 0.150 ns at u_engine.u_cache.table_cache.u_macro/addr1[2], 0 over 0.30 ns
   sram read pins slow: 408 pins, worst 9.17 fF at u_buffer.buf_bank3.u_macro/dout0[4], 0 over 24.8 fF
   sram gates: 16 port gates, worst enable slack 2.915 ns setup, 0.648 ns hold
   equiv: PASS, the netlist is equivalent to the RTL
   compare_abstracts: PASS, size, origin, 169 pins and the obstructions on 8 layers equal the reference
   signoff exit 0

The record check is not applicable in a run that records, and it wrote the
new figures to ``runs/signoff.csv``, which is committed after the release
commit. The mutant check's survivors are 9, 10, 25 and 106, the survivors 9,
10, 24 and 105 of earlier draws, renumbered because the draw now also
reaches the SRAM wrapper; its two mutants there are caught.

Release 1.2's targets
---------------------

.. list-table:: Release 1.1.1 (r103, commit 91c0316) against release 1.2 (r106, commit 815837d)
   :header-rows: 1

   * - figure
     - aim
     - 1.1.1
     - 1.2
   * - power on the workload (estimate)
     - at most 88.4 mW
     - 98.27 mW
     - 86.99 mW, 11.5% lower
   * - core reset tree spread at ss
     - at most 0.8 ns
     - 1.901 ns
     - 0.473 ns
   * - worst pin inside the clock trees at tt
     - 150 ps
     - 262.4 ps
     - 141.0 ps
   * - worst clock pin at tt
     - 135 ps
     - 118.8 ps
     - 111.5 ps
   * - spare cells
     - about 1% of the cells
     - none
     - 396 gates, 36 ties
   * - abstract
     - that of release 1.1.1
     -
     - equal

Power by group
--------------

.. list-table:: Power on the workload, sign-off's power check (mW, estimates)
   :header-rows: 1

   * - group
     - release 1.1.1
     - release 1.2
   * - SRAMs (with the 4 mW a macro that the limits add)
     - 64.78
     - 49.35
   * - clock tree
     - 14.81
     - 19.26
   * - flip-flops
     - 10.89
     - 10.79
   * - other logic
     - 7.78
     - 7.59
   * - leakage (in the groups above)
     - 0.10
     - 0.10
   * - total
     - 98.27
     - 86.99

The SRAMs' own share, the Liberty view's energy on the edges of their clock
pins and their leakage, fell from 24.78 to 9.35 mW, as the access counts
foretold. The clock tree grew by 4.45 mW: the split tree nets, the relays,
drive buffers and repeaters of the port gates and the deeper tree (the
insertion delay at ss went from 3.46 to 4.26 ns) cost more than the port
gates save in the tree's own wires.

Each SRAM clock pin's edges, from the activity that the power check reads
(``scripts/sram_clock_activity.py build/signoff/henc``), as a share of the
free clock's, against the port's accesses over the workload run (``make
sram-access``, 26,636 cycles):

.. list-table:: SRAM clock pins on the workload
   :header-rows: 1

   * - SRAM
     - port
     - share of clock edges
     - accesses
   * - ``buf_bank0`` to ``buf_bank3`` (each)
     - 0
     - 0.2307
     - 6,144 (23.1%)
   * - ``buf_bank0`` to ``buf_bank3`` (each)
     - 1
     - no clock
     - 0
   * - ``build_scratch``
     - 0, 1
     - 0.0904, 0.2722
     - 2,409, 7,251 (9.0%, 27.2%)
   * - ``table_cache``
     - 0, 1
     - 0.4181, 0.4181
     - 11,136, 11,136 (41.8%)
   * - ``hist_bank0``
     - 0, 1
     - 0.5830, 0.4231
     - 15,529, 11,269 (58.3%, 42.3%)
   * - ``hist_bank1``
     - 0, 1
     - 0.5924, 0.4741
     - 15,777, 12,627 (59.2%, 47.4%)
   * - ``code_table0``
     - 0, 1
     - 0.4902, 0.4229
     - 13,056, 11,264 (49.0%, 42.3%)
   * - ``code_table1``
     - 0, 1
     - 0.4517, 0.3844
     - 12,032, 10,240 (45.2%, 38.4%)

Every pin takes exactly one edge pair for each access, and no other.

Cells
-----

Synthesis gives 36,802 standard cells, 9,229 of them registers, with 224
clock gates: the 208 of the register groups and the 16 SRAM port gates. The
clock tree stage copies the register groups' gates into clusters, so the
trees reach 1,670 gates and copies of the register groups and the 16 port
gates. The sign-off counts 49,881 placed cells, among them 432 spare cells (396 gates and 36 ties in 16
clusters, 0.80% of the other cells of the final layout) and 575,383 um2 of
standard cells.

Worst paths
-----------

From the sign-off's timing reports (``scripts/path_summary.py
build/signoff/henc/timing``). The sign-off lists five paths for each path
group, so these are the five worst of each mode at ss for setup and at ff
for hold. Slack on a path with an SRAM on it is an estimate.

.. list-table:: Five worst paths of each mode and check (ns)
   :header-rows: 1

   * - mode, corner, check
     - slack ns
     - start
     - end
     - SRAM model on the path
   * - func, ss_100C_1v60, setup (clk)
     - +0.417
     - ``u_engine.u_builder.u_merge.g_run[15].run_fetched[0]$_DFFE_PN0P_``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.460
     - ``u_engine.u_builder.u_merge.g_run[15].run_fetched[0]$_DFFE_PN0P_``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.518
     - ``u_buffer.buf_bank1.u_macro``
     - ``u_packer.u_lookup.code_table0.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.548
     - ``u_engine.u_builder.u_merge.g_run[15].run_fetched[0]$_DFFE_PN0P_``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - yes
   * - func, ss_100C_1v60, setup (clk)
     - +0.556
     - ``u_engine.u_builder.u_merge.g_run[15].run_fetched[0]$_DFFE_PN0P_``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - yes
   * - func, ff_n40C_1v95, hold (clk)
     - +0.110
     - ``u_engine.u_header.g_map[5].bits1[2]$_DFF_P_``
     - ``u_engine.u_header.map_hold[2][11]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.114
     - ``u_engine.u_header.g_map[13].bits1[4]$_DFF_P_``
     - ``u_engine.u_header.map_hold[4][27]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.119
     - ``u_engine.u_header.g_map[1].bits0[2]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][18]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_entry[0].chunk[3]$_DFF_P_``
     - ``u_engine.u_header.g_entry[1].chunk[3]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[13].bits0[4]$_DFF_P_``
     - ``u_engine.u_header.map_hold[4][18]$_DFF_P_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.803
     - ``u_control.u_slave.req_index[0]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[19]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.813
     - ``u_control.u_slave.req_index[0]$_DFFE_PP_``
     - ``u_control.u_regs.u_patched.count[21]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.821
     - ``u_control.u_slave.req_index[0]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[17]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.835
     - ``u_control.u_slave.req_index[0]$_DFFE_PP_``
     - ``u_control.u_regs.u_stored.count[18]$_DFF_PN0_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +12.835
     - ``u_control.u_slave.req_index[0]$_DFFE_PP_``
     - ``u_control.u_regs.u_patched.count[19]$_DFF_PN0_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.110
     - ``u_engine.u_header.g_map[5].bits1[2]$_DFF_P_``
     - ``u_engine.u_header.map_hold[2][11]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.114
     - ``u_engine.u_header.g_map[13].bits1[4]$_DFF_P_``
     - ``u_engine.u_header.map_hold[4][27]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.119
     - ``u_engine.u_header.g_map[1].bits0[2]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][18]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_entry[0].chunk[3]$_DFF_P_``
     - ``u_engine.u_header.g_entry[1].chunk[3]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.121
     - ``u_engine.u_header.g_map[13].bits0[4]$_DFF_P_``
     - ``u_engine.u_header.map_hold[4][18]$_DFF_P_``
     - no

In release 1.1.1 the worst setup at ss was +0.228 ns on a builder path
between registers and the worst hold at ff +0.104 ns on ``lit_page``. The
half-cycle read from a buffer bank to a code table's address is +0.518 ns at
ss (the third setup path above; +0.331 ns in release 1.1.1). The port gates'
enables pass with at least 2.915 ns of setup at ss and 0.648 ns of hold at
ff (``make sram-pins``).

Clock insertion delay and skew
------------------------------

From ``make clock-tree`` on the sign-off's extracted wires. Insertion delay
is the arrival at the registers from the clock pin, skew the spread over
the registers and the SRAM clock pins in use.

.. list-table:: Clock arrivals at the registers (ns)
   :header-rows: 1

   * - clock, corner
     - 1.1.1: min, mean, max
     - 1.1.1 skew
     - 1.2: min, mean, max
     - 1.2 skew
   * - ``clk``, ss_100C_1v60
     - 3.322, 3.460, 3.637
     - 0.315
     - 4.066, 4.256, 4.456
     - 0.391
   * - ``clk``, ff_n40C_1v95
     - 1.196, 1.248, 1.298
     - 0.102
     - 1.492, 1.560, 1.625
     - 0.133
   * - ``hclk``, ss_100C_1v60
     - 1.174, 1.177, 1.183
     - 0.009
     - 0.931, 0.938, 0.946
     - 0.016
   * - ``hclk``, ff_n40C_1v95
     - 0.423, 0.425, 0.427
     - 0.004
     - 0.354, 0.357, 0.360
     - 0.006

The 16 SRAM clock pins in use take ``clk`` between 4.232 and 4.360 ns at ss
and between 1.538 and 1.576 ns at ff, within the registers' range at both.
Port skew at ss is 0.144 ns (0.109 ns in release 1.1.1). ``hclk`` arrives
earlier, since its first buffer now stands beside its pin.

.. list-table:: Worst pin inside the clock trees, ``make clock-tree``
   :header-rows: 1

   * - corner
     - release 1.1.1
     - release 1.2
   * - ss
     - 432.6 ps, the root of ``hclk``
     - 238.1 ps, a split trunk buffer of ``clk`` (``clkbuf_1_0_0_clk`` and its copies)
   * - tt
     - 262.4 ps, the same pin
     - 141.0 ps, ``clkbuf_3_0_0_clk/A``
   * - ff
     - 189.0 ps, the same pin
     - 97.3 ps, ``clkbuf_3_0_0_clk/A``

The worst clock pin is 111.5 ps at tt and 188.3 ps at ss, at
``u_control.u_regs.u_patched.count[14]`` (118.8 and 200.6 ps in release
1.1.1). The trees count 2,420 cell inputs and 9,245 clock pins.

Reset trees
-----------

.. list-table:: Reset trees on extracted wires, ``make reset-trees``
   :header-rows: 1

   * - tree, corner
     - depth, cells
     - min, mean, max
     - spread
     - worst slew
   * - core, ss
     - 9, 196
     - 2.944, 3.195, 3.418 ns
     - 0.473 ns
     - 0.330 ns
   * - core, ff
     - 9, 196
     - 0.988, 1.093, 1.169 ns
     - 0.181 ns
     - 0.150 ns
   * - bus, ss
     - 3, 8
     - 0.676, 0.781, 0.817 ns
     - 0.140 ns
     - 0.260 ns
   * - bus, ff
     - 3, 8
     - 0.236, 0.284, 0.300 ns
     - 0.065 ns
     - 0.120 ns

The core tree of release 1.1.1 was 7 to 9 deep with 209 cells and spread
over 1.901 ns at ss. Removal passes by +0.242 ns at ff and recovery by
+7.31 ns at ss.

Route
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - global route overflow after placement
     - 882 tracks on 611 gcell edges (release 1.1)
     - 1,007 tracks on 731 gcell edges
   * - wire length
     - 2,601,293 um
     - 2,564,678 um
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
   * - static IR drop, ideal straps (estimate)
     - 0.019%
     - 0.028%
   * - coverage, mutants
     - 100%, 99.64%; 27 of 30, 19 of 20
     - 100%, 99.64%; 27 of 30, 19 of 20 (survivors 9, 10, 25, 106)

A second whole sign-off of the same layout in the release clone, without
``--record`` and against the recorded figures (r107, 15 minutes), gives
``SIGNOFF PASS henc: 30 passed``, the record check passing all 20 of its
figures.

Not run
-------

``make merge-proof`` and the packer-path unit bench were not run on release
1.2's RTL, whose change lies outside both. The views' figures and the
latency on the final netlist are given in the integration notes and the
latency page.
