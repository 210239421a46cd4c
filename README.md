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

The picture is the routed design of release 1.1.1 (release run r103,
commit 91c0316): the ten SRAMs turned a quarter in two rows of five along
the north and south edges, the logic in the centre strip between them along
the data flow, and the cells that serve the SRAM pins in the gaps between
the macros.

## Status

**Release 1.1.1 is signed off, and it is the block handed off.** The
release run r103 rebuilt every stage from a clean checkout of commit
91c0316: the layout of release 1.1, byte for byte that of r100, and on it
the metal-only ECO of release 1.1.1. The `signoff` command passes both
configurations: `SIGNOFF PASS henc_eco: 30 passed` for release 1.1.1 and
`SIGNOFF PASS henc: 29 passed` for release 1.1 on the rebuilt layout (the
record check writes the figures in a recording run; a second sign-off of the
ECO's layout against them, r104, gives `SIGNOFF PASS henc_eco: 31 passed`). The project's own
checks pass on the ECO's layout (the floorplan and scan check, the scan
shift through all nine chains of its netlist, the four-state reset
simulation of the patched RTL, the reset trees, the clock tree report with
its margin of 135 ps at tt, the SRAM pin report with its margins of 0.3 ns
at the inputs and 24.8 fF at the read pins, and the equivalence of its
netlist with the patched RTL), and the ECO's edit stops on each of its three
bad inputs. `make views` and `make views-check` pass on it.
`signoff/pending` is empty. The release run r102 at commit 676f1c1, one
check of the ECO earlier, gave the same layouts and figures, and its record
holds the worst paths, clock insertion delays and skews of both layouts. The RTL of release 1.1 is frozen at commit
136ed18, and the outline stays frozen from release 1.0 at 2,197.88 x
1,370.88 um (3.013 mm2, 1.603:1).

| release | commit | release run | verdict |
|---|---|---|---|
| 1.0 | c002b18 | r87 | `SIGNOFF PASS henc: 29 passed` |
| 1.0.1 | 65a6730 | r94 | `SIGNOFF PASS henc: 29 passed` |
| 1.1 | e5a0820 | r100 | `SIGNOFF PASS henc: 29 passed` |
| 1.1.1 | 91c0316 | r103 | `SIGNOFF PASS henc_eco: 30 passed` (1.1 rebuilt: `SIGNOFF PASS henc: 29 passed`) |

Release 1.1.1 stops the clocks of the four buffer banks' read ports, which
take no access but drew about 6 mW from the tree (design review row R9-1).
It is an ECO on the routed database of release 1.1. The RTL change is a
patch in `eco/` that make applies to a copy of `rtl/`, and the layout
change ties each bank's `clk1` and the two clock buffers that fed it to the
free low output of the tie cell that already holds the port deselected
(`make eco-layout`, record r101). Its own sign-off configuration,
`signoff/henc_eco.toml`, takes the locked limits unchanged and adds a frozen
table on the layout of release 1.1 and the goals below. The RTL, the
constraints and the stages of release 1.1 are unchanged, so `make` still
rebuilds that database, and `make signoff` signs off both.

| target of release 1.1.1, against release 1.1 | aim | release 1.1 (r103, rebuilt) | release 1.1.1 (r103) |
|---|---|---|---|
| power on the workload (estimate) | at most 99.3 mW, 5% below r100 | 104.6 mW | 98.3 mW, 6.0% lower |
| SRAMs, clock tree (estimates) | | 70.9, 15.0 mW | 64.8, 14.8 mW |
| cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 |
| frozen: ports, placement, base layers, pins, pin order, outline, met5 and via4 | unchanged | | unchanged; 16 nets rerouted (8 routed, 8 removed) |
| worst pin inside the clock trees at ss | | 0.446 ns, clock buffer of `buf_bank0`'s `clk1` | 0.433 ns, root of `hclk` (unchanged from r100) |
| every sign-off limit and target of release 1.1 | met | met | met (table below) |

The ten SRAMs stand turned a quarter in two rows of five (run r80), which
gives the logic one centre strip along the data flow. That change closed
the route after the three-row plan of the specification had stayed at
14,443 router markers (runs r62 to r76). The clock gates are copied into
clusters of at most 8 registers (r77), every SRAM input, read data and clock
pin has a cell of its own beside it (r78, r82, r84, r90), and the rows deep
in the gaps serve those cells alone. Release 1.1 recovered power and area in
the builder (records r79, r96 and r98). The table gives each target of the
specification against the measured figure of the release run on the layout
handed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.228 ns at ss_100C_1v60, +2.19 ns at tt, +2.87 ns at ff (estimates on SRAM paths, typical-only SRAM model) | r103 |
| hold | met at every corner, 50 ps uncertainty | +0.104 ns at ff_n40C_1v95, met in both modes at every corner | r103 |
| recovery and removal | met in both modes at every corner | removal +0.214 ns at ff, recovery +6.91 ns at ss; reset trees of depth 7 to 9 (core) and 2 (bus) | r103, `make reset-trees` |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes | r103 |
| throughput | 1,024 cycles a block | 1,024 on the patched RTL and on the final netlist | bench `workload`; `make eco-latency` (latency page) |
| header latency | at most 1,000 cycles | 781 sustained, 721 short after full, 959 after a 400-cycle stall, on the patched RTL and on the final netlist | bench `workload`, `short`, `backpressure`; latency page |
| packer path | at most 7 cycles | 7 (6 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 36,397 (first estimate about 37,000) | 36,397 standard cells in the synthesized netlist of release 1.1, which the layout keeps, macros not counted | r103 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen with the RTL of release 1.0 (45% of its netlist); the netlist of release 1.1 starts at 39.7% in it | commit ef4de68 |
| routing | signals on met1 to met4, clean | no router markers; routing, DRC, LVS and antenna pass | r103 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 118.7 ps slew in the sign-off, 118.8 ps in `make clock-tree` (layout margin 135 ps); port skew 0.109 ns at ss | r103, `make clock-tree` |
| electrical | Liberty and SDC slew, load and fanout | met at every corner; worst read pin load 9.2 fF of 27.6 (layout margin 24.8 fF) | r103, `make sram-pins` |
| SRAM inputs | held to 0.3 ns in the layout (the tables stop at 0.04 ns) | all 482 within 0.3 ns at ss, worst 0.15 ns (estimate) | r103, `make sram-pins` |
| static IR drop | 3% per rail, each SRAM at 4 mW | 0.019% with the straps as ideal supplies (estimate) | r103 |
| power | | 98.3 mW on the workload (estimate) | r103 |
| equivalence | netlists equal to the RTL | the sign-off proves the final netlist against the patched RTL and its synthesis; `make eco-equiv` proves it, with the clock gate copies folded into their gates | r103 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass on the patched RTL and netlists; 100% and 99.6%; 27 of 30 and 19 of 20 | r103 |

The hand-off views (GDS, abstract LEF, netlist with and without supply
connections, an SDC for each mode and corner that sources nothing, and a
Liberty view and SPEF for each corner) are built from the ECO's layout by
`make views` and read back by `make views-check`, which gives the
sign-off's figures at every corner (integration notes). Every figure on
this page comes from the release run r103 on commit 91c0316 unless the row
names another run.

The mutant check draws the same four survivors from the patched RTL as from
the RTL of release 1.1, numbered 9, 10, 24 and 105 (design review rows
R8-1 and R5-5, records r88 and r97). No bench run catches them, and none
was seen to change an output port.

Mutant 24 clocks the gate of slot 1 of run 2 in the merge on the inverted
core clock, so the slot takes its word at the falling edge of the cycle in
which it is written. `make merge-proof` proves by k-induction, on the merge
at the design's 16 runs of 2 slots, that no slot is written while it holds
the head of a run with data, and that the changed merge gives the same
`read_cs`, `read_addr` and `leaf_valid`, and the same leaf key while it is
valid, at every clock phase, under the input assumptions listed in record
r88. Scan shift is not covered. 9, 10 and 105 have no proof. By-hand runs
of all 12 bench runs and the engine unit bench on a changed copy of the RTL
of commit aaf6a77, with the RTL's register kept beside the changed one and
every output port traced, show no port change for any of the four (r97).
In them, 10 loads `choice_method` in every `BASE` cycle, so that it differs
from `BASE` through `PICK` but never while `choice_ready` is high, and 105
changes the rank limits only during `PREP`, which ends before the final
pass reads them. 9 differs in no bench run. Directed core resets in the
engine unit bench show that it leaves `fetch2_valid` set from the fall of
the reset to the next rising edge, while the reset holds the tree in its
idle phase.

Open items, none of them a sign-off limit:

- Every SRAM path, the power and the IR drop rest on the SRAM's typical-only
  Liberty view and are estimates; the IR drop takes the met5 straps as ideal
  supplies.
- The core reset tree is no longer balanced (design review row R9-3). The
  relays of r99 deepen its east half, and its arrivals spread over 1.90 ns
  at ss against 0.60 ns in release 1.0.1. Recovery and removal pass. A
  metal-only ECO can't add relays, so the next layout release puts the
  relays into the tree's plan on both halves and derives its depth and
  spread in the floorplan document.
- The layout carries no spare cells (design review row R9-4), so a
  functional ECO that needs a gate can't be metal-only on this database.
  The next layout release adds spare cell clusters by region, sized from
  the floorplan, with tied inputs and fill round them.
- The project's equivalence checker gives no answer on a routed netlist:
  it pairs no register behind the clock gate copies of the clock tree stage
  (three attempts, record r101, also on the routed netlist of release 1.1).
  `make eco-equiv` therefore proves a copy of the ECO's netlist in which
  each copy hands its loads back to its gate, after checking that both take
  the same clock, enable and test enable. The sign-off's own equivalence
  checks compare the unfolded netlist.
- The packer-path latency is measured on the RTL only; its bench needs the
  buffer's read strobe, which the flat netlist does not keep.
- Mutant 24's proof assumes the merge's input environment (record r88) and
  does not cover scan shift. Mutants 9, 10 and 105 rest on by-hand runs
  and reasoning alone (r97), and no bench run of release 1.1 resets the core
  while `fetch2_valid` is set, the one state that mutant 9 changes.
- Pins inside the clock trees are reported but not held to the 135 ps
  margin. After the ECO the worst, 0.433 ns at ss, is the root of `hclk`,
  the net from the pin to its first buffer and an antenna load cell.
- The outline stays the one fixed at the freeze of release 1.0. The
  specification's 45% starting utilization held for that netlist. The
  netlist of release 1.1 starts at 39.7% in the same die.
- Release 1.1 is laid out and signed off at `PRESORT_WIDTH` 16 only. At
  width 32 the presort's insert misses setup on placement estimates (design
  review row R8-3).
- Against release 1.0.1, setup at ss fell from +0.352 to +0.227 ns, and the
  global route after placement overflows by 1,060 tracks against 760 (the
  detailed route ends clean, record r100).
- The synthesis of the patched RTL keeps 20 register bits of
  `u_canon.next_code` that the synthesis of release 1.1 removed as
  constant (36,429 cells against 36,397). That netlist is only the
  reference of the equivalence checks; the layout keeps the netlist of
  release 1.1.

## Using it

You need the `signoff` command (the project's sign-off, `signoff help`), the
sky130 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and Python 3
with pytest. The synthesis, layout, simulation and equivalence tools and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, unit benches, sign-off of the function group, the testbench on the patched RTL, the withdrawn memory case, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off |
| `make bench` | the top-level testbench, every run |
| `make place` | synthesis, floorplan, scan and placement into `build/henc` |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make gds` | clock trees, routing, ECO, final views and the GDS |
| `make signoff` | the whole sign-off of release 1.1 on its layout and of release 1.1.1 on the ECO's layout, then the project's own checks on the ECO's layout |
| `make eco-layout` | the ECO of release 1.1.1 on the routed layout of release 1.1, into `build/henc_eco` |
| `make eco-synth` | the patched RTL copied to `build/eco/rtl` and synthesized as the reference |
| `make eco-equiv` | equivalence of the ECO's netlist, its clock gate copies folded, with the patched RTL |
| `make eco-check` | the ECO's layout against the floorplan and scan targets, fill and decap cells aside |
| `make eco-latency` | the latency runs on the patched RTL and the ECO's final netlist |
| `make eco-refusals` | the ECO's edit on three bad inputs, each of which must stop it |
| `make views` | hand-off views of the ECO's layout into `build/henc_eco/views` (see the integration notes) |
| `make views-check` | every view read back in a clean session of the timer |
| `make account` | the global routes' wire against the tracks offered, by place, unit and kind of net |
| `make sram-pins` | the slew at every SRAM input and the load on every read data pin on the sign-off's extracted wires |
| `make clock-tree` | arrivals, skew and the slew at every pin of the clock trees on the sign-off's extracted wires |
| `make reset-trees` | depth, insertion delay and arrival spread of each reset tree at ss and ff |
| `make reset-sim` | four-state simulation: no control output unknown after either reset |
| `make scan-sim` | scan shift through all nine chains of a netlist (`SCAN_NETLIST`) |
| `make latency-netlist` | the latency runs of the testbench on the RTL and on a gate-level netlist |
| `make memory-case` | synthesis must stop on an instance of the withdrawn 512x32 shape |
| `make merge-proof` | the proof on the run merge behind mutant 24 (outside CI, about 3 minutes) |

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
