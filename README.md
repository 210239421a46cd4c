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

The picture is the routed design of release 1.2 (release run r106,
commit 815837d) at 0.55 um a pixel, without its routes: the ten SRAMs
turned a quarter in two rows of five along the north and south edges, the
logic in the centre strip between them along the data flow, and the cells
that serve the SRAM pins in the gaps between the macros (input drivers and
their relays cyan, read buffers yellow, SRAM clock buffers magenta, SRAM
port gates green, spare cells red, in clusters in the centre strip). Open
it at full size to read the rows of the centre strip and of each gap. The
close-up below is an 80 um stretch of the south row's gap between buf2 and
buf3 at 0.06 um a pixel, the stretch with the most kinds of these cells,
with its routes (met1 red, met2 green, met3 olive, met4 crimson).

![One gap](doc/images/henc_gap.png)

## Status

**Release 1.2 is signed off, and it is the block handed off.** The release
run r106 rebuilt every stage from a clean checkout of commit 815837d and
gives `SIGNOFF PASS henc: 29 passed` (the record check writes the figures in
a recording run; a second sign-off of the same layout against them, r107,
gives `SIGNOFF PASS henc: 30 passed`). The project's own checks pass on the
same layout: the
floorplan and scan check, the scan shift through all nine chains of the
final netlist, the four-state reset simulation, the reset trees, the clock
tree report (every clock pin within the 135 ps margin and every other pin
of the trees within 150 ps at tt), the SRAM pin report (0.3 ns at the
inputs, 24.8 fF at the read pins, and the port gates' enable slack), the
equivalence of the final netlist with the RTL, and the abstract against
that of release 1.1.1. `make views` and `make views-check` pass on it.
`signoff/pending` is empty. The outline stays frozen from release 1.0 at
2,197.88 x 1,370.88 um (3.013 mm2, 1.603:1).

| release | commit | release run | verdict |
|---|---|---|---|
| 1.0 | c002b18 | r87 | `SIGNOFF PASS henc: 29 passed` |
| 1.0.1 | 65a6730 | r94 | `SIGNOFF PASS henc: 29 passed` |
| 1.1 | e5a0820 | r100 | `SIGNOFF PASS henc: 29 passed` |
| 1.1.1 | 91c0316 | r103 | `SIGNOFF PASS henc_eco: 30 passed` (1.1 rebuilt: `SIGNOFF PASS henc: 29 passed`) |
| 1.2 | 815837d | r106 | `SIGNOFF PASS henc: 29 passed` |

Release 1.2 clocks each SRAM port only in the cycles that access it. On the
workload only 37% of the sixteen used port clocks' edges accessed the
macro, and the SRAM's Liberty view charges every edge alike (design review
row R10-3). Each used port's clock now passes a gate of the SRAM wrapper
that opens with the port's select, and the buffer banks' unused read ports,
which release 1.1.1 stopped by an ECO, have neither gate nor clock in the
RTL. The gates are leaves of the core clock tree beside their macros' pin
cells, and every SRAM pin arrives within the registers' range. It is a new
layout on release 1.1.1's outline, pins, macro columns and supply grid, so
the chip top's abstract does not change, with 432 spare cells and a core
reset tree planned with one depth (rows R9-3 and R9-4). Releases 1.1 and
1.1.1 are rebuilt from their commits; the ECO of release 1.1.1 (patch,
scripts and sign-off configuration) is not part of release 1.2.

| target of release 1.2, against release 1.1.1 | aim | release 1.1.1 (r103) | release 1.2 (r106) |
|---|---|---|---|
| power on the workload (estimate) | at most 88.4 mW, 10% below r103 | 98.27 mW | 86.99 mW, 11.5% lower |
| SRAMs, clock tree, flip-flops, other logic (estimates) | | 64.78, 14.81, 10.89, 7.78 mW | 49.35, 19.26, 10.79, 7.59 mW |
| SRAM clock edges that access the macro | | 37% of 426,176 port-cycles on the workload | every edge: each pin's share of the clock's edges equals its port's access count |
| core reset tree spread at ss (R9-3) | at most 0.8 ns | 1.901 ns, depth 7 to 9 | 0.473 ns, depth 9 |
| spare cells (R9-4) | clusters by region, about 1% of the cells | none | 396 gates and 36 ties in 16 clusters |
| worst pin inside the clock trees at tt (R10-2) | 150 ps (the specification's clock slew) | 262 ps, root of `hclk` | 141.0 ps, trunk of `clk` |
| abstract against release 1.1.1's | same pins, shapes, layers, obstructions | | equal (`make abstract-check`) |
| every sign-off limit and target of release 1.1.1 | met | met | met (table below) |

The ten SRAMs stand turned a quarter in two rows of five (run r80), which
gives the logic one centre strip along the data flow. That change closed
the route after the three-row plan of the specification had stayed at
14,443 router markers (runs r62 to r76). The clock gates are copied into
clusters of at most 8 registers (r77), every SRAM input, read data and clock
pin has a cell of its own beside it (r78, r82, r84, r90), and the rows deep
in the gaps serve those cells alone. Release 1.1 recovered power and area in
the builder (records r79, r96 and r98), and release 1.2 gates the SRAM
ports' clocks (records r105 and r106). The table gives each target of the
specification against the measured figure of the release run on the layout
handed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.417 ns at ss_100C_1v60, +2.46 ns at tt, +3.03 ns at ff (estimates on SRAM paths, typical-only SRAM model); the half-cycle buffer read to the code tables +0.518 ns at ss | r106 |
| hold | met at every corner, 50 ps uncertainty | +0.110 ns at ff_n40C_1v95, met in both modes at every corner | r106 |
| SRAM port gates | enable before the clock at the gate | setup slack +2.915 ns at ss, hold +0.648 ns at ff (worst of 16) | r106, `make sram-pins` |
| recovery and removal | met in both modes at every corner | removal +0.242 ns at ff, recovery +7.31 ns at ss; reset trees of depth 9 (core) and 3 (bus) | r106, `make reset-trees` |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes | r106 |
| throughput | 1,024 cycles a block | 1,024 on the RTL and on the final netlist | bench `workload`; `make latency-netlist` (latency page) |
| header latency | at most 1,000 cycles | 781 sustained, 721 short after full, 959 after a 400-cycle stall, on the RTL and on the final netlist | bench `workload`, `short`, `backpressure`; latency page |
| packer path | at most 7 cycles | 7 (6 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 36,802 (first estimate about 37,000) | 36,802 standard cells in the synthesized netlist of release 1.2, 9,229 registers, macros not counted; the layout adds 432 spare cells | r106 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen with the RTL of release 1.0 (45% of its netlist); the netlist of release 1.2 starts at 39.9% in it | commit ef4de68 |
| routing | signals on met1 to met4, clean | no router markers; routing, DRC, LVS and antenna pass | r106 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 111.5 ps at the clock pins in the sign-off and in `make clock-tree` (layout margin 135 ps), 141.0 ps at worst inside the trees (150 ps); port skew 0.144 ns at ss | r106, `make clock-tree` |
| electrical | Liberty and SDC slew, load and fanout | met at every corner; worst read pin load 9.2 fF of 27.6 (layout margin 24.8 fF) | r106, `make sram-pins` |
| SRAM inputs | held to 0.3 ns in the layout (the tables stop at 0.04 ns) | all 482 within 0.3 ns at ss, worst 0.15 ns (estimate) | r106, `make sram-pins` |
| static IR drop | 3% per rail, each SRAM at 4 mW | 0.028% with the straps as ideal supplies (estimate) | r106 |
| power | | 86.99 mW on the workload (estimate) | r106 |
| equivalence | netlists equal to the RTL | the sign-off proves the final netlist against the RTL and its synthesis; `make final-equiv` proves it, with the clock gate copies folded into their gates | r106 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass on the RTL and netlists; 100% and 99.6%; 27 of 30 and 19 of 20 | r106 |

The hand-off views (GDS, abstract LEF, netlist with and without supply
connections, an SDC for each mode and corner that sources nothing, and a
Liberty view and SPEF for each corner) are built from the layout by `make
views` and read back by `make views-check`, which gives the sign-off's
figures at every corner (integration notes). Every figure on this page
comes from the release run r106 on commit 815837d unless the row names
another run.

The mutant check draws the same four survivors from the RTL of release 1.2
as from that of release 1.1, numbered 9, 10, 25 and 106 in this draw (24
and 105 before, since the draw now also reaches the SRAM wrapper; design
review rows R8-1 and R5-5, records r88 and r97). No bench run catches them,
and none was seen to change an output port. The two mutants that land in
the SRAM wrapper are caught.

Mutant 25 (24 in the records) clocks the gate of slot 1 of run 2 in the merge on the inverted
core clock, so the slot takes its word at the falling edge of the cycle in
which it is written. `make merge-proof` proves by k-induction, on the merge
at the design's 16 runs of 2 slots, that no slot is written while it holds
the head of a run with data, and that the changed merge gives the same
`read_cs`, `read_addr` and `leaf_valid`, and the same leaf key while it is
valid, at every clock phase, under the input assumptions listed in record
r88. Scan shift is not covered. 9, 10 and 106 (105 in the records) have no proof. By-hand runs
of all 12 bench runs and the engine unit bench on a changed copy of the RTL
of commit aaf6a77, with the RTL's register kept beside the changed one and
every output port traced, show no port change for any of the four (r97).
In them, 10 loads `choice_method` in every `BASE` cycle, so that it differs
from `BASE` through `PICK` but never while `choice_ready` is high, and 106
changes the rank limits only during `PREP`, which ends before the final
pass reads them. 9 differs in no bench run. Directed core resets in the
engine unit bench show that it leaves `fetch2_valid` set from the fall of
the reset to the next rising edge, while the reset holds the tree in its
idle phase.

Open items, none of them a sign-off limit:

- Every SRAM path, the power and the IR drop rest on the SRAM's typical-only
  Liberty view and are estimates; the IR drop takes the met5 straps as ideal
  supplies.
- The clock tree takes 19.26 mW against 14.81 mW in release 1.1.1. The
  split tree nets, the relays, drive buffers and repeaters of the SRAM port
  gates, and the bound of 300 um between tree cells (insertion delay 4.26 ns
  at ss against 3.46 ns) hold every pin inside the trees to 150 ps at tt,
  and they cost about 4.5 mW of the 15.4 mW that the SRAMs save. The power
  goal is met with 1.4 mW to spare.
- The skew of `clk` at ss is 0.391 ns against 0.315 ns in release 1.1.1,
  since the split speeds up the branches it touches. Setup and hold pass at
  every corner.
- The project's equivalence checker gives no answer on a routed netlist:
  it pairs no register behind the clock gate copies of the clock tree stage
  (three attempts, record r101, on the routed netlist of release 1.1.1).
  `make final-equiv` therefore proves a copy of the final netlist in which
  each copy hands its loads back to its gate, after checking that both take
  the same clock, enable and test enable. The sign-off's own equivalence
  checks compare the unfolded netlist.
- The packer-path latency is measured on the RTL only; its bench needs the
  buffer's read strobe, which the flat netlist does not keep.
- Mutant 25's proof (24 in the records) assumes the merge's input
  environment (record r88) and does not cover scan shift. Mutants 9, 10 and
  106 (105 in the records) rest on by-hand runs and reasoning alone (r97),
  and no bench run resets the core while `fetch2_valid` is set, the one
  state that mutant 9 changes. The SRAM wrapper's two mutants are caught
  only by the `random_start` run, the one run with `scan_en` high; the
  wrapper's unit bench catches the same faults.
- The mutant draw of seed 2 (27 of 30, 19 of 20) leaves four survivors,
  8, 13, 26 and 108 of that draw (record r108). `make merge-node-proof`
  proves that 8 changes no output of the merge, under the same input
  assumptions as mutant 25's proof. 13, 26 and 108 rest on reasoning and
  by-hand runs, and 108 changes the ports under a core reset shorter than a
  clock period in test mode, which the interface does not allow.
- The outline stays the one fixed at the freeze of release 1.0. The
  specification's 45% starting utilization held for that netlist. The
  netlist of release 1.2 starts at 39.9% in the same die.
- Release 1.2 is laid out and signed off at `PRESORT_WIDTH` 16 only. At
  width 32 the presort's insert misses setup on placement estimates (design
  review row R8-3).
- The global route after placement overflows by 1,007 tracks on 731 gcell
  edges against 882 on 611 in release 1.1; the detailed route ends clean.
- The sign-off holds the nets with the clock rule to the layer's spacing
  alone. The router routes them under the rule, and no check of the
  project's measures the rule's spacing on the layout of release 1.2.
- The spare clusters' check holds a unit without a region to the middle 80%
  of its cells' box, which for the widely spread histogram, sequencer and
  builder only catches a cluster placed far from its unit.

## Using it

You need the `signoff` command (the project's sign-off, `signoff help`), the
sky130 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and Python 3
with pytest. The synthesis, layout, simulation and equivalence tools and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, unit benches, sign-off of the function group, the withdrawn memory case, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off |
| `make bench` | the top-level testbench, every run |
| `make units` | the unit benches, the SRAM wrapper's among them |
| `make sram-reads` | checks bound into the units that every SRAM read is taken only in the cycle after its access, on every testbench run |
| `make sram-access` | the accesses of each SRAM port over the workload run |
| `make place` | synthesis, floorplan, scan, spare cells and placement into `build/henc` |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make reset-trees-placed` | the reset trees of the placed design on the placement estimates |
| `make gds` | clock trees, routing, ECO, final views and the GDS |
| `make signoff` | the whole sign-off of release 1.2 on its layout, then the project's own checks on the same layout |
| `make final-check` | the final layout against the floorplan and scan targets, fill and decap cells aside |
| `make spare-report` | the spare cells used and left in the layout in `CHECK_BUILD`, by cluster and kind, with each used cell's function |
| `make rule-spacing` | every net's wires and vias against the spacing of the clock wire rule in the layout in `CHECK_BUILD` |
| `make final-equiv` | equivalence of the final netlist, its clock gate copies folded, with the RTL |
| `make abstract-check` | the abstract LEF against release 1.1.1's (outline, pins and their order, shapes, obstructions) |
| `make views` | hand-off views of the layout into `build/henc/views` (see the integration notes) |
| `make views-check` | every view read back in a clean session of the timer |
| `make route-picture` | the pictures of the routed layout in `doc/images` |
| `make account` | the global routes' wire against the tracks offered, by place, unit and kind of net |
| `make sram-pins` | the slew at every SRAM input, the load on every read data pin and the enable slack of every SRAM port gate on the sign-off's extracted wires |
| `make clock-tree` | arrivals, skew and the slew at every pin of the clock trees on the sign-off's extracted wires |
| `make reset-trees` | depth, insertion delay and arrival spread of each reset tree at ss and ff |
| `make reset-sim` | four-state simulation: no control output unknown after either reset |
| `make scan-sim` | scan shift through all nine chains of a netlist (`SCAN_NETLIST`) |
| `make latency-netlist` | the latency runs of the testbench on the RTL and on a gate-level netlist |
| `make memory-case` | synthesis must stop on an instance of the withdrawn 512x32 shape |
| `make merge-proof` | the proof on the run merge behind mutant 25 (outside CI, about 3 minutes) |
| `make merge-node-proof` | the proof on the run merge behind mutant 8 of the seed-2 draw (outside CI, about 4 minutes) |

The test command is `make ci`. `build/` is a scratch folder and can be a link
to a cache; every result is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): units, memories, schedule, clocks, resets and test
- [doc/interface.rst](doc/interface.rst): ports, stream format, registers, resets and latencies
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, gaps, pins, grid, clocks and scan
- [doc/latency.rst](doc/latency.rst): the latencies against the pre-release figures
- [doc/integration.rst](doc/integration.rst): views and notes for the chip top
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [runs/](runs/): the table of layout runs and a record of each run that decided something
