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

The picture is the routed design of release 1.3 (release run r115, commit
245f102) at 0.55 um a pixel, without its routes: the ten SRAMs turned a
quarter in two rows of five along the north and south edges, the logic in
the centre strip between them along the data flow, and the cells that serve
the SRAM pins in the gaps between the macros (input drivers and their relays
cyan, read buffers yellow, SRAM clock buffers magenta, SRAM port gates
green, spare cells red, in clusters in the centre strip). Open it at full
size to read the rows of the centre strip and of each gap.

## Status

**Release 1.3 is signed off and is the block handed off.** It is a new
layout of the whole block on release 1.2's outline, pins, macro columns and
supply grid. `REVISION` at 0x00C reads 0x00010300, and each of its eight
patch bits comes from a tie cell of its own beside its read data register,
so that a later metal-only release sets any patch value by moving
connections between the two outputs of those ties. The spares stand where
a metal-only change is likely: four sets and two `buf_8` at the bus
slave's read data registers, three `mux2` in every set, a flop and a
`buf_8` in every cluster, and a cluster within 150 um of every register
that drives an output port. The clock tree steps 450 um between its cells
with a `clkbuf_16` trunk and packs the clock gate copies, which takes the
workload's power from 86.99 to 84.40 mW (estimates on the SRAM's
typical-only model). The release run r115 builds it from a clean checkout
and gives `SIGNOFF PASS henc: 29 passed`, and every project check passes on
the same layout (floorplan and scan check, scan shift of the final netlist, four-state
reset, reset trees, clock tree, SRAM pins, folded equivalence, spares,
spare reach with release 1.2.1's patch replayed, the clock rule's spacing,
and the abstract, equal to release 1.2's). `make views` and
`make views-check` pass on it, and a second sign-off of the same layout
against the recorded figures (r116) gives `SIGNOFF PASS henc: 30 passed`.
One aim of the release is missed: the skew
of `clk` at ss is 0.499 ns against 0.33 ns (0.391 ns in release 1.2), while
its insertion delay falls from 4.26 to 3.19 ns and the clock group from
19.26 to 16.50 mW (records r114 and r115, open items below).

![Bus slave's area](doc/images/henc_slave.png)

The close-up shows the bus slave's 32 read data registers (blue) at
0.12 um a pixel, with the spare cluster `bus1` between them (red), the
eight REVISION patch ties beside their registers (dark green), and the
SRAM pin cells of the gap below.

| release | commit | release run | verdict |
|---|---|---|---|
| 1.0 | c002b18 | r87 | `SIGNOFF PASS henc: 29 passed` |
| 1.0.1 | 65a6730 | r94 | `SIGNOFF PASS henc: 29 passed` |
| 1.1 | e5a0820 | r100 | `SIGNOFF PASS henc: 29 passed` |
| 1.1.1 | 91c0316 | r103 | `SIGNOFF PASS henc_eco: 30 passed` (1.1 rebuilt: `SIGNOFF PASS henc: 29 passed`) |
| 1.2 | 815837d | r106 | `SIGNOFF PASS henc: 29 passed` |
| 1.2.1 | 662b1e8 | r110 | `SIGNOFF OPEN henc_eco` (electrical pending; 1.2 rebuilt byte for byte) |
| 1.3 | 245f102 | r115 | `SIGNOFF PASS henc: 29 passed` |

Each release is rebuilt from its own commit: `make signoff` in a checkout
of the commit builds that release and signs it off. The metal-only ECOs
live in their release commits: release 1.1.1's in 91c0316 and release
1.2.1's in 662b1e8 (its scripts in `eco/`, last on main at d2a9601), which
rebuild their base layouts, release 1.1 from e5a0820 and release 1.2 from
815837d, by themselves.

| target of release 1.3, against releases 1.2 and 1.2.1 | aim | release 1.2 (r106) | release 1.2.1 (r110) | release 1.3 (r115) |
|---|---|---|---|---|
| `REVISION` at 0x00C | 0x00010300, answered as in release 1.2.1 | ERROR | 0x00010201 | as specified, on the RTL and the final netlist (bench `bus`, `core_reset`, control unit bench) |
| patch bits set by a tie move alone (R12-2) | all eight | none | bits 1 and 6 | all eight: a tie of its own beside each read data register, farthest 25.9 um, high outputs free |
| free spares within 150 um of each read data register (R12-1) | 12 `mux2`, 8 `nand2`, 8 `nor2`, 8 `inv`, 2 strong buffers | 1, 2, 2, 2, 0 | none left beside the slave | 12, 8, 8, 8, 2; nearest 33.8 to 53.9 um |
| spare cluster within 150 um of every register at an output port | every register | 4 beyond (worst a scan output, 189.8 um) | | worst 111.9 um |
| free spare gates of each unit | at least 1% | 5 units under 1% | | 1.04% at least |
| release 1.2.1's patch replayed on the free spares within 150 um | all 23 gates | 9 of 23 | | 23 of 23, longest 31.4 um |
| clock group power on the workload (R11-1) | at most 16.5 mW | 19.26 mW | 19.27 mW | 16.497 mW |
| `clk` insertion delay at ss | at most 3.6 ns | 4.256 ns | 4.256 ns | 3.192 ns |
| `clk` skew at ss | at most 0.33 ns | 0.391 ns | 0.391 ns | **0.499 ns, missed** (record r114) |
| clock pins and pins inside the trees at tt | 135 ps and 150 ps | 111.5 and 141.0 ps | 111.5 and 141.0 ps | 123.0 and 138.6 ps |
| power on the workload (estimate) | at most 85.0 mW | 86.99 mW | 87.02 mW | 84.40 mW |
| setup at ss and hold at ff | met | +0.417 and +0.110 ns | +0.419 and +0.110 ns | +0.295 and +0.110 ns |
| core reset spread at ss | at most 0.5 ns | 0.473 ns | 0.490 ns | 0.488 ns |
| abstract | equal to release 1.2's | | equal | equal (`make abstract-check`) |
| latencies | those of release 1.2 | 781, 721, 930, 959 cycles; 1,024 a block | the same | 781, 721, 930, 959 cycles; 1,024 a block, on the RTL and the final netlist |

The ten SRAMs stand turned a quarter in two rows of five (run r80), which
gives the logic one centre strip along the data flow. That change closed
the route after the three-row plan of the specification had stayed at
14,443 router markers (runs r62 to r76). The clock gates are copied into
clusters of at most 8 registers (r77, packed from release 1.3 on, r114),
every SRAM input, read data and clock pin has a cell of its own beside it
(r78, r82, r84, r90), and the rows deep in the gaps serve those cells alone.
Release 1.1 recovered power and area in the builder (records r79, r96 and
r98), release 1.2 gates the SRAM ports' clocks (records r105 and r106), and
release 1.3 recovers the clock tree's power (records r113 and r114). The
table gives each target of the specification against the measured figure
of the release run on the layout handed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.295 ns at ss_100C_1v60, +2.325 ns at tt, +2.963 ns at ff (estimates on SRAM paths, typical-only SRAM model) | r115 |
| hold | met at every corner, 50 ps uncertainty | +0.110 ns at ff_n40C_1v95, met in both modes at every corner | r115 |
| SRAM port gates | enable before the clock at the gate | setup slack +3.904 ns at ss, hold +0.703 ns at ff (worst of 16) | r115, `make sram-pins` |
| recovery and removal | met in both modes at every corner | removal +0.179 ns at ff, recovery +7.394 ns at ss; core reset spread 0.488 ns at ss | r115, `make reset-trees` |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes | r115 |
| throughput | 1,024 cycles a block | 1,024 on the RTL and on the final netlist | bench `workload`; `make latency-netlist` (latency page) |
| header latency | at most 1,000 cycles | 781 sustained, 721 short after full, 959 after a 400-cycle stall, on the RTL and on the final netlist | bench `workload`, `short`, `backpressure`; latency page |
| packer path | at most 7 cycles | 7 (6 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 36,802 (first estimate about 37,000) | synthesis of the RTL of release 1.3 gives 37,535 standard cells (the sign-off's count; 733 more than release 1.2, among them 36 registers of `u_canon.next_code` that release 1.2's synthesis removed as constant), and the layout adds 643 spare cells and ties | r115 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen with the RTL of release 1.0 (45% of its netlist); the netlist of release 1.3 starts at 40.5% in it | commit ef4de68 |
| routing | signals on met1 to met4, clean | no router markers; routing, DRC, LVS and antenna pass | r115 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 123.0 ps at the clock pins in `make clock-tree` (layout margin 135 ps), 138.6 ps at worst inside the trees (150 ps); port skew 0.134 ns at ss | r115, `make clock-tree` |
| electrical | Liberty and SDC slew, load and fanout | met; worst read pin load 9.1 fF of 27.6 (layout margin 24.8 fF) | r115, `make sram-pins` |
| SRAM inputs | held to 0.3 ns in the layout (the tables stop at 0.04 ns) | all 482 within 0.3 ns at ss, worst 0.150 ns (estimate) | r115, `make sram-pins` |
| static IR drop | 3% per rail, each SRAM at 4 mW | 0.038% with the straps as ideal supplies (estimate) | r115 |
| power | at most 85.0 mW on the workload (goal of release 1.3) | 84.40 mW (estimate): SRAMs 49.35, clock tree 16.50, flip-flops 10.90, other logic 7.65 | r115 |
| equivalence | netlists equal to the RTL | the sign-off proves the final netlist against the RTL and its synthesis; `make final-equiv` proves it, with the clock gate copies folded into their gates | r115 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass on the RTL and netlists; 100% and 99.6%; 27 of 30 and 19 of 20 | r115 |

The hand-off views (GDS, abstract LEF, netlist with and without supply
connections, an SDC for each mode and corner that sources nothing, and a
Liberty view and SPEF for each corner) are built from the layout by `make
views` and read back by `make views-check`, which gives the sign-off's
figures at every corner (integration notes). Every figure on this page
comes from the release run r115 on commit 245f102 unless the row names
another run.

The mutant check draws the same four survivors from the RTL of release 1.3
as from those of releases 1.1 and 1.2, numbered 9, 10, 25 and 106 in this draw (24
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

- **The clock tree's skew** (design review row R11-1): `clk` skew at ss is
  0.499 ns against the aim of 0.33 ns (0.391 in release 1.2). Gate copies
  of one to eight registers drive their registers at different speeds, and
  the split of slow tree nets, which holds every pin inside the trees to
  150 ps at tt, speeds up the branches that it touches. Without the split
  the skew at the clock tree stage fell to 0.25 ns, but 105 tree nets stood
  over 0.18 ns at ss. Eleven variants were tried at the clock tree stage
  (record r114): tighter slews at the registers, the builder's bound on
  skew, fewer registers a gate copy, fewer sinks a leaf and smaller or
  delay cells on the early leaves. Each that held the slew limits and the
  power goal left the skew between 0.41 and 0.47 ns at that stage. Setup
  and hold pass at every corner.
- The clock group meets its aim of 16.5 mW by 3 uW (16.497 mW, record r115); the clock tree stage's estimate ran 0.6% under the sign-off's figure, so any change to the tree can cross the aim.
- Every SRAM path, the power and the IR drop rest on the SRAM's typical-only
  Liberty view and are estimates; the IR drop takes the met5 straps as ideal
  supplies.
- The read data registers have exactly the 12 `mux2`, 8 `nand2`, 8 `nor2`,
  8 `inv` and 2 strong buffers within 150 um that the plan asks for, with
  none to spare (`make spare-reach`); a metal-only change that uses one of
  them leaves the next change one short.
- No check of the sign-off sees the REVISION patch ties; `make spare-reach`
  holds each within 50 um of its register with its high output free, and
  the benches read 0x00010300 on the RTL and the final netlist.
- Synthesis of the RTL of release 1.3 keeps 36 registers of
  `u_canon.next_code` that release 1.2's synthesis removed as constant
  (37,535 cells against 36,802 in the sign-off's count), although that
  unit's RTL did not change.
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
  netlist of release 1.3 starts at 40.5% in the same die.
- Release 1.3 is laid out and signed off at `PRESORT_WIDTH` 16 only. At
  width 32 the presort's insert misses setup on placement estimates (design
  review row R8-3).
- The router's timer differs from the sign-off's by up to 0.11 ns on a few
  register paths and 0.23 ns on port paths even with the same set-up, so
  the project's reports that give a slack state their set-up and only the
  sign-off's figures are judged (design review row R12-4, record r112).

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
| `make place` | synthesis, floorplan, scan, spare cells, REVISION patch ties and placement of the RTL in `rtl/` into `build/henc` |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make reset-trees-placed` | the reset trees of the placed design on the placement estimates |
| `make gds` | clock trees, routing, routed ECO, final views and the GDS of the layout in `build/henc` |
| `make signoff` | the whole sign-off of release 1.3 on its layout, then the project's own checks on the same layout |
| `make final-check` | the final layout against the floorplan and scan targets, fill and decap cells aside |
| `make spare-report` | the spare cells used and left in the layout in `CHECK_BUILD`, by cluster and kind, with each used cell's function |
| `make spare-reach` | the free spares within 150 um of the read data registers and of every register at an output port, each unit's share of free spare gates and release 1.2.1's patch replayed on them, in the layout in `CHECK_BUILD` (set `SPARE_REACH_DEF` for a placed DEF) |
| `make rule-spacing` | every net's wires and vias against the spacing of the clock wire rule in the layout in `CHECK_BUILD` |
| `make final-equiv` | equivalence of the final netlist, its clock gate copies folded, with the RTL |
| `make abstract-check` | the abstract LEF against release 1.2's, which equals 1.1.1's (outline, pins and their order, shapes, obstructions) |
| `make views` | hand-off views of release 1.3 into `build/henc/views` (see the integration notes) |
| `make views-check` | every view read back in a clean session of the timer |
| `make route-picture` | the pictures of the routed layout in `doc/images` |
| `make slave-picture` | the close-up of the bus slave's read data registers with their spares and the REVISION patch ties in `doc/images` |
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
