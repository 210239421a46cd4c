# Further-HENC

Further-HENC is the canonical Huffman literal encoder of the inline
compression chip. It takes literal bytes from the match stage, two per cycle,
codes them in blocks of up to 2 KB and sends the coded blocks as 32-bit words
to the flash-channel framer. Each block is coded with a table from an
eight-entry cache, as a patch against the closest cached table, with a full
new table, or stored, whichever costs least. The cache is cleared at every
16 KB flash page. The block is one flat level, `henc`, on sky130hd at an
80 MHz core clock with ten 256x32 SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8).

![Routed layout](doc/images/henc_route.png)

The picture is the routed design of run r71 (commit 0d23da0): the buffer banks
in the north row, `hist_bank0` and `code_table0` at the ends of the middle
row, the histogram bank, builder scratch, table cache and second code table
in the south row, and the logic in the open centre and the channels.

## Status

The design is **not signed off**. The RTL is frozen at commit 1a564d9 and
the outline at 2,197.88 x 1,370.88 um (3.013 mm2, 1.603:1), from 497,819 um2
of scan-swapped standard cells at 45% starting utilization (commit ef4de68).
The whole sign-off r71 on the routed layout, in both modes at every corner,
passes 22 checks, among them equivalence, crossings, the testbench on RTL
and netlists, coverage, mutants, power, IR drop, hold at every corner and
setup at typical and fast. It fails the clock-pin slew and the port skew,
and routing, DRC, LVS, antenna, setup at the slow corner and electrical
limits stay open. The route does not close: the channels and gaps carry
more signals than tracks at a few places of the frozen outline (runs r62
to r70 moved the worst of them and cut the router's markers from 62,290 to
14,443), and the setup, slew and load misses lie on wires that detour round
those places. Each open item stands in `signoff/pending` with its figure.
The table gives each target of the specification against its latest
measured figure, naming the run or commit it comes from.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | -1.061 ns at ss_100C_1v60 (17 ends, the half-cycle packer path); +1.92 ns at tt, +2.87 ns at ff | sign-off r71 (RTL 1a564d9, flow 0d23da0); route open, so the wires detour |
| hold | met at every corner, 50 ps uncertainty | +0.001 ns, met at every corner and in both modes | sign-off r71 |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes | sign-off r71 |
| throughput | 1,024 cycles a block | 1,024 | bench `workload` |
| header latency | at most 1,000 cycles | 790 sustained, 727 short after full, 959 after a 400-cycle stall | bench `workload`, `short`, `backpressure` |
| packer path | at most 7 cycles | 7 (5 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 40,980 (first estimate about 37,000) | 40,980 (PRESORT_WIDTH 16, the nearest to the estimate of 8 to 32) | synthesis of commit 1a564d9; r50, r64 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen | commit ef4de68 |
| placement timing | within 5% of the period (WNS at least -0.63 ns) | +0.27 ns placed, -0.93 ns on global routes | r71 |
| routing | signals on met1 to met4, clean | does not close: 14,443 router markers (20,893 at sign-off), DRC 4,915, 156 LVS shorts | r70f, sign-off r71 |
| static IR drop | 3% per rail, each SRAM at 4 mW | 0.18% (estimate, typical-only SRAM model) | sign-off r71 |
| power | | 108.5 mW on the workload (estimate) | sign-off r71 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 559.3 ps slew; port skew 1.143 ns | sign-off r71 |
| equivalence | netlists equal to the RTL | synthesized, placed and routed netlists proved | `make equiv`, sign-off r71 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass on RTL and netlists; 99.8% and 99.5%; 27 of 30 and 19 of 20 | sign-off r71 |

The project's own checks pass on the frozen RTL: the scan shift through
all nine chains of the placed netlist at the 50 ns shift period (r72), the
four-state reset simulation with no control output unknown after either
reset (r73), the floorplan and scan check of the placed design, and the
packer-path unit bench. Open items are listed in `signoff/pending`, with
their figures and causes. The four mutants that survive are listed in the
sign-off report (`runs/r71_signoff.txt`). Survivor 105 inverts the guard of
one rank-limit write in the tree's prepare step to always true; the extra
writes all settle to the value that the guarded write gives before the
final pass reads the limits, so no test at the ports can tell it apart.
The hand-off views are built by `make views`; the Liberty views and SPEF
need a layout whose route closes, because the extractor refuses one with
shorts (see the integration notes).

## Using it

You need the `signoff` command (the project's sign-off, `signoff help`), the
sky130 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and Python 3
with pytest. The synthesis, layout, simulation and equivalence tools and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, unit benches, sign-off of the function group, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off |
| `make bench` | the top-level testbench, every run |
| `make place` | synthesis, floorplan, scan and placement into `build/henc` |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make gds` | clock trees, routing, ECO, final views and the GDS |
| `make views` | hand-off views into `build/henc/views` (see the integration notes) |
| `make signoff` | the whole sign-off on the final layout |
| `make reset-sim` | four-state simulation: no control output unknown after either reset |
| `make scan-sim` | scan shift through all nine chains of the placed netlist |

The test command is `make ci`. `build/` is a scratch folder and can be a link
to a cache; every result is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): units, memories, schedule, clocks, resets and test
- [doc/interface.rst](doc/interface.rst): ports, stream format, registers, resets and latencies
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, channels, pins, grid and scan
- [doc/latency.rst](doc/latency.rst): the latencies against the pre-release figures
- [doc/integration.rst](doc/integration.rst): views and notes for the chip top
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [runs/](runs/): the table of layout runs and a record of each run that decided something
