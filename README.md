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

The picture is the routed design of release 1.2.1 (release run r110,
commit 662b1e8) at 0.55 um a pixel, without its routes: the ten SRAMs
turned a quarter in two rows of five along the north and south edges, the
logic in the centre strip between them along the data flow, and the cells
that serve the SRAM pins in the gaps between the macros (input drivers and
their relays cyan, read buffers yellow, SRAM clock buffers magenta, SRAM
port gates green, spare cells red, in clusters in the centre strip). Open
it at full size to read the rows of the centre strip and of each gap.

## Status

**Release 1.2.1 is built and handed off, but it is not signed off. Release
1.2 stays the last signed-off release.** Release 1.2.1 adds the read-only
register `REVISION` at 0x00C (0x00010201), so that software can tell the
releases apart, by a metal-only ECO on release 1.2's routed layout: 23
spare gates and one spare tie take the change, and no cell is added,
removed, moved or resized. The release run r110 rebuilt release 1.2's
layout from a clean checkout, found its final DEF equal to release 1.2's
byte for byte, applied the ECO and gives `SIGNOFF OPEN henc_eco`: every
check passes but `electrical`, whose misses stand in `signoff/pending` (a
second sign-off of the same layout against the recorded figures, r111,
gives `SIGNOFF OPEN henc_eco: 30 passed`). Nine
read data bits need a gate at their register's input, the bus slave's own
spare cluster has room for two, and the wires from the other seven bits'
own `o22a_1` and `a22o_1` cells to spares 220 to 350 um away break the
0.75 ns slew limit at ss on 31 pins (worst 1.699 ns) and one load limit
(113.7 fF against 99.8). The change lacks 7 `mux2` (or 7 `nand2` and 7
`inv`) within 150 um of those registers (record r109). Setup and hold pass
at every corner, and every project check passes on the changed layout:
the floorplan and scan check, the scan shift of the final netlist, the
four-state reset simulation, the reset trees, the clock tree, the SRAM pins,
the equivalence of the final netlist with the RTL, the spares used and
left, the clock rule's spacing on every net that carries it, the refusals
of the ECO's edit and of the base's identity check, and the abstract, equal
to release 1.2's. `make views` and `make views-check` pass on it.

![Changed area](doc/images/henc_eco.png)

The close-up shows the area that the ECO changed at 0.2 um a pixel: the
used spares red, in control1 beside the bus slave (left), header1 (top) and
sequencer1 (right), the new nets yellow and the nets routed again cyan,
over the cells, with every other route left out.

| release | commit | release run | verdict |
|---|---|---|---|
| 1.0 | c002b18 | r87 | `SIGNOFF PASS henc: 29 passed` |
| 1.0.1 | 65a6730 | r94 | `SIGNOFF PASS henc: 29 passed` |
| 1.1 | e5a0820 | r100 | `SIGNOFF PASS henc: 29 passed` |
| 1.1.1 | 91c0316 | r103 | `SIGNOFF PASS henc_eco: 30 passed` (1.1 rebuilt: `SIGNOFF PASS henc: 29 passed`) |
| 1.2 | 815837d | r106 | `SIGNOFF PASS henc: 29 passed` |
| 1.2.1 | 662b1e8 | r110 | `SIGNOFF OPEN henc_eco` (electrical pending; 1.2 rebuilt byte for byte) |

| target of release 1.2.1, against release 1.2 | aim | release 1.2 (r106) | release 1.2.1 (r110) |
|---|---|---|---|
| `REVISION` at 0x00C | reads 0x00010201 with no wait state, also in a core reset; ERROR on a write or a transfer that is not an aligned word | ERROR | as specified, on the RTL and on the final netlist (bench `bus` and `core_reset`) |
| metal only | no cell added, removed, moved or resized; ports, clock trees, placement, base layers, pins and outline frozen | | 0, 0, 0, 0; the frozen check passes; 69 nets routed again |
| electrical | Liberty and SDC slew, load and fanout | met | 31 pins over 0.75 ns at ss, 1 over its load (pending) |
| setup and hold | met | +0.417 ns at ss, +0.110 ns at ff | +0.419 ns at ss, +0.110 ns at ff |
| power on the workload (estimate) | at most 88.4 mW | 86.99 mW | 87.02 mW |
| latencies | those of release 1.2 | 781, 721, 930, 959 cycles; 1,024 a block | the same, on the RTL and the final netlist |
| clock rule's spacing (R11-3) | every net with the rule | not measured in r106; 0 pairs when `make rule-spacing` measured its layout | 0 pairs under the rule on 9 rule nets |
| abstract | equal to release 1.2's | | equal (`make abstract-check`) |
| mutants of seed 2 (R11-2) | every survivor answered | 7 survivors without a test | 3 caught by new bench blocks, 1 proved, 3 argued (record r108) |

Release 1.2 clocks each SRAM port only in the cycles that access it, which
took the workload's power from 98.27 to 86.99 mW (estimates), and is a new
layout on release 1.1.1's outline, pins, macro columns and supply grid, with
432 spare cells and a core reset tree planned with one depth (records r105
and r106). Releases 1.1 and 1.1.1 are rebuilt from their commits, and
release 1.2 is rebuilt by `make` from its own (eco/eco.mk).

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
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.419 ns at ss_100C_1v60, +2.46 ns at tt, +3.03 ns at ff (estimates on SRAM paths, typical-only SRAM model); the REVISION paths from the bus inputs to the read data registers +0.758 ns at ss | r110, `make eco-report` |
| hold | met at every corner, 50 ps uncertainty | +0.110 ns at ff_n40C_1v95, met in both modes at every corner | r110 |
| SRAM port gates | enable before the clock at the gate | setup slack +2.926 ns at ss, hold +0.648 ns at ff (worst of 16) | r110, `make sram-pins` |
| recovery and removal | met in both modes at every corner | removal +0.243 ns at ff, recovery +7.25 ns at ss; reset trees of depth 9 (core) and 3 (bus), core spread 0.490 ns at ss (0.473 in release 1.2: one of its nets lay over a spare's output and was routed again) | r110, `make reset-trees`, `make eco-report` |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes | r110 |
| throughput | 1,024 cycles a block | 1,024 on the RTL and on the final netlist | bench `workload`; `make latency-netlist` (latency page) |
| header latency | at most 1,000 cycles | 781 sustained, 721 short after full, 959 after a 400-cycle stall, on the RTL and on the final netlist | bench `workload`, `short`, `backpressure`; latency page |
| packer path | at most 7 cycles | 7 (6 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 36,802 (first estimate about 37,000) | the layout keeps release 1.2's 36,802 cells and 432 spare cells, 23 spare gates and one tie now in use; synthesis of the RTL of release 1.2.1 gives 36,795, the reference of the equivalence checks | r110 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen with the RTL of release 1.0 (45% of its netlist); the netlist of release 1.2 starts at 39.9% in it | commit ef4de68 |
| routing | signals on met1 to met4, clean | no router markers; routing, DRC, LVS and antenna pass; met5 and via4 as release 1.2 left them | r110 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 111.5 ps at the clock pins in the sign-off and in `make clock-tree` (layout margin 135 ps), 141.0 ps at worst inside the trees (150 ps); port skew 0.144 ns at ss | r110, `make clock-tree` |
| electrical | Liberty and SDC slew, load and fanout | **not met**: 31 pins over 0.75 ns at ss (worst 1.699 ns) and 14 at tt, one pin over its load limit (113.7 fF against 99.8), all on the REVISION change's wires to far spares (pending); worst read pin load 9.2 fF of 27.6 (layout margin 24.8 fF) | r110, `make sram-pins` |
| SRAM inputs | held to 0.3 ns in the layout (the tables stop at 0.04 ns) | all 482 within 0.3 ns at ss, worst 0.15 ns (estimate) | r110, `make sram-pins` |
| static IR drop | 3% per rail, each SRAM at 4 mW | 0.028% with the straps as ideal supplies (estimate) | r110 |
| power | | 87.02 mW on the workload (estimate; 86.99 mW in release 1.2) | r110 |
| equivalence | netlists equal to the RTL | the sign-off proves the final netlist against the RTL of release 1.2.1 and its synthesis; `make final-equiv` proves it, with the clock gate copies folded into their gates | r110 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass on the RTL and netlists; 100% and 99.6%; 27 of 30 and 19 of 20 | r110 |

The hand-off views (GDS, abstract LEF, netlist with and without supply
connections, an SDC for each mode and corner that sources nothing, and a
Liberty view and SPEF for each corner) are built from the layout by `make
views` and read back by `make views-check`, which gives the sign-off's
figures at every corner (integration notes). Every figure on this page
comes from the release run r110 on commit 662b1e8 unless the row
names another run.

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

Open items:

- **Release 1.2.1's electrical check** (`signoff/pending`): 31 pins over the
  0.75 ns slew limit at ss and 14 at tt, and one over its load limit, on the
  wires from seven read data bits to their spare gates 220 to 350 um away.
  Three mappings were tried (record r109). A metal-only change can't move a
  spare nearer, so the fix is a layout release with spares beside the
  registers that a change may reach. Release 1.2 stays the last signed-off
  layout.
- The clock tree of release 1.2 and 1.2.1 (design review row R11-1) is
  listed below; a metal-only release can't change it.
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
- The spare clusters' check holds a unit without a region to the middle 80%
  of its cells' box, which for the widely spread histogram, sequencer and
  builder only catches a cluster placed far from its unit. The spare plan
  of 1% of each unit's cells did not serve release 1.2.1's change (design
  review row R11-4; floorplan document, Spares used by release 1.2.1).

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
| `make place` | synthesis, floorplan, scan, spare cells and placement of the RTL in `rtl/` into `build/henc` (a new layout, not the one handed off) |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make reset-trees-placed` | the reset trees of the placed design on the placement estimates |
| `make gds` | clock trees, routing, routed ECO, final views and the GDS of that new layout |
| `make base` | release 1.2's layout rebuilt from its commit into `build/base` (`make base-identity` stops unless its final DEF is release 1.2's) |
| `make eco-layout` | release 1.2.1: the REVISION patch wired into release 1.2's spares and routed, into `build/henc_eco` |
| `make eco-changes` | the bus slave's registers whose next state differs between release 1.2's synthesized netlist and the new one |
| `make eco-refusals` | the inputs on which the ECO's edit and the base's identity check must stop |
| `make eco-report` | each used spare's reach and slack, the changed paths and the five worst paths of each check, in both modes |
| `make eco-picture` | the close-up of the changed area in `doc/images` |
| `make signoff` | the whole sign-off of release 1.2.1 on its layout, then the project's own checks on the same layout |
| `make final-check` | the final layout against the floorplan and scan targets, fill and decap cells aside |
| `make spare-report` | the spare cells used and left in the layout in `CHECK_BUILD`, by cluster and kind, with each used cell's function |
| `make spare-reach` | the free spares within 150 um of the read data registers and of every register at an output port, each unit's share of free spare gates and release 1.2.1's patch replayed on them, in the layout in `CHECK_BUILD` (set `SPARE_REACH_DEF` for a placed DEF) |
| `make rule-spacing` | every net's wires and vias against the spacing of the clock wire rule in the layout in `CHECK_BUILD` |
| `make final-equiv` | equivalence of the final netlist, its clock gate copies folded, with the RTL |
| `make abstract-check` | the abstract LEF against release 1.2's, which equals 1.1.1's (outline, pins and their order, shapes, obstructions) |
| `make views` | hand-off views of release 1.2.1 into `build/henc_eco/views` (see the integration notes) |
| `make views-check` | every view read back in a clean session of the timer |
| `make route-picture` | the pictures of the routed layout in `doc/images` |
| `make account` | the global routes' wire against the tracks offered, by place, unit and kind of net |
| `make sram-pins` | the slew at every SRAM input, the load on every read data pin and the enable slack of every SRAM port gate on the sign-off's extracted wires |
| `make clock-tree` | arrivals, skew and the slew at every pin of the clock trees on the sign-off's extracted wires |
| `make clock-power` | an estimate of the clock group's power on the clock tree stage's database (`CLOCK_POWER_ODB`) by kind, at the typical corner on placement wires, beside a sign-off's split when `CLOCK_POWER_REFERENCE` names its folder |
| `make clock-power-split` | the clock group's power in a sign-off folder (`CLOCK_POWER_SIGNOFF`) by kind, with the wire's share of the switching power and the trees' sinks |
| `make reset-trees` | depth, insertion delay, arrival spread, recovery and removal of each reset tree on the sign-off's extracted wires at ss and ff |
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
