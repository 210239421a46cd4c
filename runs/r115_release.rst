r115 Release 1.3
================

Release 1.3 is a new layout of the whole block that carries ``REVISION``
(0x00010300, each patch bit from a tie cell of its own beside its read data
register), a spare plan for metal-only changes and a leaner clock tree
(design review rows R12-1 to R12-4, R11-1). This record is its release run.

The run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of commit 245f102, with the build folder empty, then
``make views views-check route-picture slave-picture latency-netlist`` and
``make sram-access`` in the same clone. ``make signoff`` took 23 min 47 s and
exited 0: the sign-off gives ``SIGNOFF PASS henc: 29 passed`` (frozen,
rebuilt, levels, faults and record not applicable in a recording run), and
every project check passes on the same layout. The report excerpt is in
``r115_release.txt``.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - check
     - result
   * - sign-off
     - ``SIGNOFF PASS henc: 29 passed``
   * - floorplan and scan check of the final layout
     - pass
   * - scan shift of the final netlist, four-state reset of the RTL
     - pass, pass
   * - reset trees
     - core spread 0.488 ns at ss (at most 0.5), depth 10, recovery
       +7.393 ns at ss
   * - clock tree
     - 0 clock pins over 135 ps and 0 tree pins over 150 ps at tt (worst
       123.0 and 138.6 ps)
   * - SRAM pins
     - inputs 0.150 ns at ss (0.3), read pins 9.10 fF (24.8), port gate
       enables +3.904 ns setup at ss and +0.703 ns hold at ff
   * - folded equivalence of the final netlist
     - pass
   * - spare report, clock rule's spacing, spare reach, abstract
     - pass, 0 pairs, pass, equal to release 1.2's

Power by group
--------------

.. list-table:: Power on the workload, tt_025C_1v80 (mW, estimates on the SRAM's typical-only model)
   :header-rows: 1

   * - group
     - release 1.2 (r106)
     - release 1.2.1 (r110)
     - release 1.3 (r115)
   * - SRAMs
     - 49.35
     - 49.35
     - 49.35
   * - clock tree
     - 19.26
     - 19.27
     - 16.50
   * - flip-flops
     - 10.79
     - 10.79
     - 10.90
   * - other logic
     - 7.59
     - 7.61
     - 7.65
   * - total (goal at most 85.0)
     - 86.99
     - 87.02
     - 84.40

The flip-flops and other logic grew by 0.17 mW with the 36 registers of
``u_canon.next_code`` that this synthesis keeps, and the clock group fell by
2.77 mW.

Clock tree
----------

.. list-table:: Clock trees of ``clk`` on the sign-off's extracted wires
   :header-rows: 1

   * - figure
     - aim
     - release 1.2 (r106)
     - release 1.3 (r115)
   * - clock group power
     - at most 16.5 mW
     - 19.26 mW
     - 16.497 mW
   * - insertion delay at ss, mean
     - at most 3.6 ns
     - 4.256 ns
     - 3.192 ns
   * - skew at ss
     - at most 0.33 ns
     - 0.391 ns
     - 0.499 ns, **missed**
   * - insertion delay and skew at ff
     -
     - 1.560 ns
     - 1.187 ns, skew 0.184 ns
   * - worst clock pin at ss, tt, ff
     - 135 ps at tt
     - 188.3 ps at ss, 111.5 ps at tt
     - 197.9, 123.0, 92.9 ps
   * - worst pin inside the trees at ss, tt, ff
     - 150 ps at tt
     - 141.0 ps at tt
     - 225.9, 138.6, 97.3 ps
   * - clock gates and gate copies on the trees
     -
     - 208 gates, 1,462 copies
     - 208 gates, 1,102 copies (4.6 registers a copy)
   * - leaf buffers and their splits
     -
     - 446 and 92, 10.60 mW
     - 583 and 73, 9.26 mW
   * - splits of the root, trunk and fan-out levels
     -
     - 93, 2.29 mW
     - 39, 1.35 mW
   * - tree wire on the ungated nets (tt)
     -
     - 22.85 pF
     - 22.34 pF
   * - port skew at ss
     - 0.5 ns
     - 0.144 ns
     - 0.134 ns

By kind (``make clock-power-split`` on the run's sign-off folder), the 583
leaf buffers are 220 ``clkdlybuf4s15_2``, 139 ``clkbuf_2``, 126 ``clkbuf_4``,
78 ``clkbuf_16``, 13 ``clkdlybuf4s25_2`` and 7 ``clkbuf_8``: the balancing
pass gave 381 early leaves smaller or delay cells. Gate copies take
2.62 mW (2.25 in copies of ``sdlclkp_4``), the drive buffers and repeaters
of the SRAM port gates 0.96 mW, and the root, trunk and fan-out levels
1.55 mW. The estimate at the clock tree stage was 16.415 mW, 0.5% under
the sign-off's figure. The development of the tree and the variants that
were tried are in record r114.

The skew misses its aim. The earliest registers sit behind gate copies of
one register, and the latest behind copies of eight at the east end of the
strip; the split of slow tree nets, which holds every pin inside the trees
to 150 ps at tt, speeds up the branches it touches (record r114).

Spares and the REVISION patch ties
----------------------------------

``make spare-reach`` on the final layout, distances Manhattan between cell
centres:

.. list-table:: Reach of the free spares (release 1.2's layout for comparison)
   :header-rows: 1

   * - target
     - aim
     - release 1.2 (r106)
     - release 1.3 (r115)
   * - free ``mux2``, ``nand2``, ``nor2``, ``inv``, strong buffers within
       150 um of each read data register, fewest over the 32
     - 12, 8, 8, 8, 2
     - 1, 2, 2, 2, 0
     - 12, 8, 8, 8, 2
   * - nearest of each kind, farthest over the 32 registers
     -
     - 96 to 99 um, no strong buffer
     - 33.8 to 53.9 um
   * - registers at output ports beyond 150 um of a spare cluster
     - none
     - 4 (worst a scan output, 189.8 um)
     - none (worst a scan output, 111.9 um)
   * - units under 1% of free spare gates
     - none
     - 5
     - none (fewest 1.04%, the histogram)
   * - release 1.2.1's 23 patch gates on distinct free spares within 150 um
     - all
     - 9 of 23
     - 23 of 23, longest 31.4 um, all in ``bus1``

The layout holds 597 spare gates and 46 ties in 22 clusters, among them
``bus1`` (51 gates) at the read data registers and five clusters placed for
port registers.

.. list-table:: REVISION patch ties (final DEF)
   :header-rows: 1

   * - tie
     - place (um)
     - distance to its read data register
   * - ``u_control.u_slave.g_patch[0].u_tie``
     - 875.38, 484.16
     - 14.1 um
   * - ``u_control.u_slave.g_patch[1].u_tie``
     - 875.38, 514.08
     - 3.2 um
   * - ``u_control.u_slave.g_patch[2].u_tie``
     - 856.06, 522.24
     - 6.9 um
   * - ``u_control.u_slave.g_patch[3].u_tie``
     - 857.44, 511.36
     - 12.8 um
   * - ``u_control.u_slave.g_patch[4].u_tie``
     - 872.16, 522.24
     - 5.9 um
   * - ``u_control.u_slave.g_patch[5].u_tie``
     - 875.84, 516.80
     - 16.9 um
   * - ``u_control.u_slave.g_patch[6].u_tie``
     - 863.42, 484.16
     - 20.2 um
   * - ``u_control.u_slave.g_patch[7].u_tie``
     - 861.12, 484.16
     - 25.9 um

Each tie's low output drives one pin, the input of its bit's read data
logic, and its high output drives nothing.

Worst paths
-----------

From the sign-off's timing reports (``scripts/path_summary.py
build/signoff/henc/timing``), the five worst of each mode at ss for setup
and at ff for hold. Slack on a path with an SRAM on it is an estimate. The
worst setup paths now end at the ``u_canon.next_code`` registers that this
synthesis keeps.

.. list-table:: Five worst paths of each mode and check (ns)
   :header-rows: 1

   * - mode, corner, check
     - slack ns
     - start
     - end
     - SRAM model on the path
   * - func, ss_100C_1v60, setup (clk)
     - +0.295
     - ``u_engine.u_scorer.best_entry[1]$_DFFE_PP_``
     - ``u_engine.u_canon.next_code[7][10]$_DFFE_PP_``
     - no
   * - func, ss_100C_1v60, setup (clk)
     - +0.300
     - ``u_engine.u_scorer.best_entry[1]$_DFFE_PP_``
     - ``u_engine.u_canon.next_code[2][10]$_DFFE_PP_``
     - no
   * - func, ss_100C_1v60, setup (clk)
     - +0.303
     - ``u_engine.u_scorer.best_entry[1]$_DFFE_PP_``
     - ``u_engine.u_canon.next_code[5][10]$_DFFE_PP_``
     - no
   * - func, ss_100C_1v60, setup (clk)
     - +0.308
     - ``u_engine.u_scorer.best_entry[1]$_DFFE_PP_``
     - ``u_engine.u_canon.next_code[6][10]$_DFFE_PP_``
     - no
   * - func, ss_100C_1v60, setup (clk)
     - +0.309
     - ``u_engine.u_scorer.best_entry[1]$_DFFE_PP_``
     - ``u_engine.u_canon.next_code[6][9]$_DFFE_PP_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.110
     - ``u_engine.cached0_e[10]$_DFF_P_``
     - ``u_engine.cached0_e[9]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.110
     - ``u_engine.u_header.g_entry[1].chunk[12]$_DFF_P_``
     - ``u_sequencer.job_table_q[1]$_DFFE_PP_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.111
     - ``u_engine.u_expander.read1_pair[0]$_DFF_P_``
     - ``u_engine.u_expander.data_pair[0]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.113
     - ``u_engine.u_header.g_map[10].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][21]$_DFF_P_``
     - no
   * - func, ff_n40C_1v95, hold (clk)
     - +0.113
     - ``u_engine.u_header.g_map[10].bits1[4]$_DFF_P_``
     - ``u_engine.u_header.map_hold[4][21]$_DFF_P_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +13.795
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[26]$_DFFE_PP_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +13.814
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[22]$_DFFE_PP_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +13.866
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[27]$_DFFE_PP_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +13.877
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[23]$_DFFE_PP_``
     - no
   * - shift, ss_100C_1v60, setup (path)
     - +13.892
     - ``u_control.u_slave.req_index[2]$_DFFE_PP_``
     - ``u_control.u_regs.ack_rdata[11]$_DFFE_PP_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.110
     - ``u_engine.cached0_e[10]$_DFF_P_``
     - ``u_engine.cached0_e[9]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.110
     - ``u_engine.u_header.g_entry[1].chunk[12]$_DFF_P_``
     - ``u_sequencer.job_table_q[1]$_DFFE_PP_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.111
     - ``u_engine.u_expander.read1_pair[0]$_DFF_P_``
     - ``u_engine.u_expander.data_pair[0]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.113
     - ``u_engine.u_header.g_map[10].bits1[6]$_DFF_P_``
     - ``u_engine.u_header.map_hold[6][21]$_DFF_P_``
     - no
   * - shift, ff_n40C_1v95, hold (clk)
     - +0.113
     - ``u_engine.u_header.g_map[10].bits1[4]$_DFF_P_``
     - ``u_engine.u_header.map_hold[4][21]$_DFF_P_``
     - no


Bench
-----

The benches take the expected ``REVISION`` value from one include file,
``tb/henc_revision.svh`` (0x00010300). Against commit d2a9601 the two
benches change in this line alone::

   tb/henc_tb.sv
   -  localparam bit [31:0] RevisionValue = 32'h00010201;
   +  `include "tb/henc_revision.svh"
   +  localparam bit [31:0] RevisionValue = `HENC_REVISION_VALUE;
   tb/unit/henc_control_tb.sv
   -  localparam logic [31:0] REVISION_VALUE = 32'h0001_0201;
   +  `include "tb/henc_revision.svh"
   +  localparam logic [31:0] REVISION_VALUE = `HENC_REVISION_VALUE;

The bench passes its 12 runs on the RTL and at gate level on the
synthesized and final netlists (sign-off bench and gatesim), coverage is
100% of lines and 99.6% of branches, and the mutants are caught 27 of 30
and 19 of 20, with the same four survivors as release 1.2.

Routing
-------

The detailed route ends with no router marker, no antenna violation and no
open or short; routing, DRC, LVS and antenna pass in the sign-off. Wire
length 2,567,055 um, standard cell area 565,345 um2, 48,970 placed cells.

Not checked
-----------

Power, SRAM paths and IR drop are estimates on the SRAM's typical-only
model. The packer-path latency is measured on the RTL only. A second
sign-off of the same layout against the recorded figures (r116, ``signoff
run signoff/henc.toml -j 10`` in the same clone, 19 min 25 s) gives
``SIGNOFF PASS henc: 30 passed``, the record check passing 20 of 20.
