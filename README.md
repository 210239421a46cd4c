# Further-HENC

Further-HENC is the canonical Huffman literal encoder of the inline
compression chip. It takes literal bytes from the match stage, two per cycle,
codes them in blocks of up to 2 KB and sends the coded blocks as 32-bit words
to the flash-channel framer. Each block is coded with a table from an
eight-entry cache, as a patch against the closest cached table, with a full
new table, or stored, whichever costs least. The cache is cleared at every
16 KB flash page. The block is one flat level, `henc`, on sky130hd at an
80 MHz core clock with ten 256x32 SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8).

![Placed layout](doc/images/henc_place.png)

The picture is the placed design of run r53 (commit e94f4fd): the buffer banks
in the north row, the histogram banks and code tables in the middle row, the
builder scratch and table cache in the south row, and the logic in the
channels and the south centre, with the builder and packer boxed there.

## Status

The design is **not signed off**. It is placed at full size and meets setup
timing at placement. A whole sign-off run (r42, repeated as r44 with
`--record`) on a layout of commit 31cd64e passes 22 checks, among them
equivalence, crossings, gate simulation, power, IR drop and setup at every
corner, and fails routing, DRC, LVS, antenna, hold, clock slew and skew, and
electrical limits. The cause of most of these is that the routing channels
between the three SRAM rows give about half the tracks that the signals
between the rows need, so the route does not close (runs r30 to r53 trace the
traffic at each channel cut). The RTL is not frozen. The table gives each
target of the specification against its latest measured figure, naming the
run or commit it comes from.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.029 ns at ss_100C_1v60, met at every corner and in both modes | sign-off r44 on the r41 layout (RTL 31cd64e); routing open, so extracted wires are incomplete |
| hold | met at every corner, 50 ps uncertainty | -0.184 ns at ss, -0.049 ns at ff | sign-off r44 |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes | sign-off r44 |
| throughput | 1,024 cycles a block | 1,024 | bench `workload` |
| header latency | at most 1,000 cycles | 790 sustained, 727 short after full, 959 after a 400-cycle stall | bench `workload`, `short`, `backpressure` |
| packer path | at most 7 cycles | 7 (5 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | about 37,000 | 41,061 (PRESORT_WIDTH 16, the smallest of 8 to 32) | r53 synthesis; r50 |
| outline | 1.6:1, 45% starting utilization | 3.01 mm2 die; not yet frozen | r44 |
| placement timing | within 5% of the period (WNS at least -0.63 ns) | +0.45 ns placed, -0.38 ns on global routes | r53 (commit e94f4fd) |
| routing | signals on met1 to met4, clean | does not close: global overflow 26,148 (r53); 31,803 router markers on the older layout r41 | r53, r41 |
| static IR drop | 3% per rail, each SRAM at 4 mW | 0.10% (estimate, typical-only SRAM model) | sign-off r44 |
| power | | 107.6 mW on the workload (estimate) | sign-off r44 |
| clock tree | clock-pin slew 150 ps at typical | 392.7 ps, skew 1.71 ns | sign-off r44 |
| equivalence | netlists equal to the RTL | placed netlist proved; routed netlist proved against synthesis | `make equiv`, sign-off r44 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass; 99.7% and 99.3%; 27 of 30 and 19 of 20 | function sign-off of `make ci` at commit e6e607a |

Open items are listed in `signoff/pending` and `tb/pending`, with their
figures and causes.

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
