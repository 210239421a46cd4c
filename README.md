# Further-HENC

Further-HENC is the canonical Huffman literal encoder of the inline
compression chip. It takes literal bytes from the match stage, two per cycle,
codes them in blocks of up to 2 KB and sends the coded blocks as 32-bit words
to the flash-channel framer. Each block is coded with a table from an
eight-entry cache, as a patch against the closest cached table, with a full
new table, or stored, whichever costs least. The cache is cleared at every
16 KB flash page. The block is one flat level, `henc`, on sky130hd with ten
256x32 SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8), and one layout of it is
sold in two speed grades: the 80 MHz product and a 90 MHz grade.

![Routed layout](doc/images/henc_route.png)

The picture is the routed design of release 1.4.1 (release run r124, commit
a0696de) at 0.55 um a pixel, without its routes: the ten SRAMs turned a
quarter in two rows of five along the north and south edges, the logic in
the centre strip between them along the data flow, and the cells that serve
the SRAM pins in the gaps between the macros (input drivers and their relays
cyan, read buffers yellow, SRAM clock buffers magenta, SRAM port gates
green, spare cells red, in clusters in the centre strip). Open it at full
size to read the rows of the centre strip and of each gap.

## Status

**Release 1.4.1 is signed off in both speed grades and is the block handed
off.** It adds the read-only register `STATUS` at 0x030, whose bit 0 reads 1
while the bus slave sees the core in reset, and `REVISION` reads 0x00010401.
It is made as a metal-only ECO on release 1.4's routed layout, in the way a
taped-out block is changed: release 1.4's RTL, bench and scripts stay as they
are, the changes to the slave and to the benches are patches in `eco/` that
make applies to copies under the build folder, and `make signoff` rebuilds
release 1.4 from its commit d7f2a01, stops unless its final DEF is byte for
byte that of release run r119, and maps the change onto nine spare gates of
the cluster `bus1` at the read data registers, each within 75.4 um of the
pins that it joins (`eco/status.tcl`, record r123). No cell is added,
removed, moved or resized, the clock trees, pins and outline stay, and the
change routes 145 nets (9 new, 136 of release 1.4) on li1 to met4, so met5
and via4 keep release 1.4's masks. The release run r124 gives `SIGNOFF PASS henc_eco: 30 passed`
(80 MHz) and `SIGNOFF PASS henc90_eco: 30 passed` (90 MHz) on that one
layout, with the frozen check holding ports, clock trees, placement, base
layers, pins, pin order and outline, and every project check passes on it.
A second whole sign-off of the same layout against the recorded figures
(r125) gives `SIGNOFF PASS henc_eco: 31 passed` and `SIGNOFF PASS
henc90_eco: 31 passed` (record 20 of 20 each), and every project check
passes again. `make views` and `make views-check` give and read back the
views of both grades from the ECO layout.

![The change](doc/images/henc_eco.png)

The close-up shows the area of the change in the ECO layout of release run
r124 at 0.1 um a pixel: the nine used spares of `bus1` (red), the nets that
the change adds (yellow) and the nets of release 1.4 that it routes again
(cyan).

Release 1.4 is one new layout of the whole block on release 1.2's outline,
pins, macro columns and supply grid, built against the constraints of the
90 MHz grade and signed off by two configurations: `henc`, the 80 MHz
product with the specification's limits, and `henc90`, the 90 MHz grade
(11.111 ns, the literal port at the match stage's 8.1 ns each way). The
release run r119 builds it from a clean checkout and gives `SIGNOFF PASS
henc: 29 passed` and `SIGNOFF PASS henc90: 29 passed` on that one layout,
and every project check passes on it (floorplan and scan check, scan shift
of the final netlist, four-state reset, reset trees and SRAM port gates at
each grade, clock tree, SRAM pins, folded equivalence, spares, spare reach,
the clock rule's spacing, and the abstract, equal to release 1.2's).
`make views` and `make views-check` give and read back the views of both
grades, and a second sign-off of the same layout against the recorded
figures (r120) gives `SIGNOFF PASS henc: 30 passed` and `SIGNOFF PASS
henc90: 30 passed`. In release 1.4 `REVISION` reads 0x00010400. Every cycle figure of the product
holds in both grades: 1,024 cycles a block, at most 1,000 cycles to a header
and at most 7 on the packer path. The latency runs of r119 measured at most
959 cycles to a header, after a 400-cycle stall in the bench's
`backpressure` run.

Four RTL changes, none of which adds a cycle, take the design to 90 MHz
(record r118): the buffer's read select in two stages, an OR in place of
the packer lookup's select, an intake that keeps the literal pins off its
counters, and canonical code entries of their own length (design review
row R13-2). The half-cycle read from the buffer banks into the code tables
is the tightest path of the grade, at +0.258 ns at ss (estimate on the
SRAM's typical-only model). Power on the workload is 83.42 mW at 80 MHz
and 93.77 mW at 90 MHz against goals of 85.0 and 95.6 mW (estimates).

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
| 1.4 | d7f2a01 | r119 | `SIGNOFF PASS henc: 29 passed` and `SIGNOFF PASS henc90: 29 passed` on one layout |
| 1.4.1 | a0696de | r124 | `SIGNOFF PASS henc_eco: 30 passed` and `SIGNOFF PASS henc90_eco: 30 passed` on one ECO layout (1.4 rebuilt byte for byte) |

Each release is rebuilt from its own commit: `make signoff` in a checkout
of the commit builds that release and signs it off. The metal-only ECOs
live in their release commits: release 1.1.1's in 91c0316, release 1.2.1's
in 662b1e8 (its scripts in `eco/`, last on main at d2a9601) and release
1.4.1's in `eco/` of a0696de, which rebuild their base layouts, release 1.1
from e5a0820, release 1.2 from 815837d and release 1.4 from d7f2a01, by
themselves.

| target of release 1.4.1, against release 1.4 | aim | release 1.4 (r119) | release 1.4.1, 80 MHz (r124) | release 1.4.1, 90 MHz (r124) |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` in both grades on the ECO layout | `SIGNOFF PASS henc` and `henc90`: 29 passed | `SIGNOFF PASS henc_eco: 30 passed` | `SIGNOFF PASS henc90_eco: 30 passed` |
| frozen layout | no cell added, removed, moved or resized; ports, clock trees, placement, base layers, pins, pin order, outline kept | | 0, 0, 0, 0; all seven kept; 145 nets routed, met5 and via4 unchanged | the same layout |
| spares for the change | within 150 um of their pins, at the read data registers | | 9 of `bus1` (5 `mux2`, 2 `nor2`, 1 `inv`, 1 `a21oi`), farthest 75.4 um | the same |
| `STATUS` and `REVISION` | `STATUS` at 0x030, `REVISION` 0x00010401 | no `STATUS`, 0x00010400 | patched bench passes its 12 runs on the patched RTL and the final netlist | the same at 11.111 ns |
| setup at ss (tt, ff) | met | +0.952 ns (+2.790, +3.259); +0.258 ns at 90 MHz | +0.922 ns (+2.790, +3.259) | +0.227 ns (+1.426, +1.895), half-cycle read |
| hold at ff | met | +0.121 ns | +0.121 ns | +0.121 ns |
| bus slave paths at ss, setup and hold | met | | worst +2.714 ns (`ahb_haddr` to the read data), hold +1.107 ns at ss, +0.367 ns at ff on a used spare | the same (`hclk` paths) |
| power on the workload (estimate) | at most 85.0 mW at 80 MHz, 95.6 mW at 90 MHz | 83.42 and 93.77 mW | 83.47 mW | 93.82 mW |
| free spares within 150 um of the worst read data register | 15 `mux2`, 10 `nand2`, 10 `nor2`, 10 `inv`, 3 strong buffers; release 1.2.1's 23-gate patch still fits | 21, 14, 14, 14, 4 | 16, 14, 12, 13, 4; the 23 gates placed within 67.3 um | the same layout |
| abstract | equal to release 1.2's | equal | equal (`make abstract-check`) | the same |
| latencies | 1,024 a block, at most 1,000 to a header, at most 7 on the packer path | 781, 721, 930, 959; 1,024; 7 | 781, 721, 930, 959; 1,024 (patched bench on the patched RTL and the final netlist) | 778, 930, 959; 1,024 (bench at 11.111 ns, other literals: latency page) |

| target of release 1.4, against release 1.3 | aim | release 1.3 (r115) | release 1.4, 80 MHz (r119) | release 1.4, 90 MHz (r119) |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` in both grades on one layout | `SIGNOFF PASS henc: 29 passed` | `SIGNOFF PASS henc: 29 passed` | `SIGNOFF PASS henc90: 29 passed` |
| setup at ss (tt, ff) | met | +0.295 ns (+2.325, +2.963) | +0.952 ns (+2.790, +3.259) | +0.258 ns (+1.426, +1.895) |
| hold at ff, both modes | met | +0.110 ns | +0.121 ns | +0.121 ns |
| power on the workload (estimate) | at most 85.0 mW at 80 MHz, 95.6 mW at 90 MHz | 84.40 mW | 83.42 mW | 93.77 mW |
| clock group on the workload | reported against 16.50 mW | 16.497 mW | 15.951 mW | 17.931 mW |
| `clk` insertion delay and skew at ss | insertion at most 3.6 ns | 3.192 ns, skew 0.499 ns | 3.479 ns, skew 0.451 ns | the same tree |
| clock pins and pins inside the trees at tt | 135 ps and 150 ps | 123.0 and 138.6 ps | 121.7 and 131.4 ps | the same tree |
| port skew at ss | at most 0.5 ns | 0.134 ns | 0.177 ns | 0.177 ns |
| core reset spread at ss | at most 0.5 ns | 0.488 ns | 0.223 ns | 0.223 ns (recovery +6.143 ns) |
| SRAM port gate enables, setup at ss and hold at ff | met | +3.904 and +0.703 ns | +3.396 and +0.605 ns | +2.007 and +0.605 ns |
| free spares within 150 um of each read data register (R13-4) | 15 `mux2`, 10 `nand2`, 10 `nor2`, 10 `inv`, 3 strong buffers | 12, 8, 8, 8, 2 | 21, 14, 14, 14, 4 | the same layout |
| `u_canon.next_code` registers (R13-2) | sized in the RTL | 121 kept by synthesis | 66, each entry its length | the same RTL |
| `REVISION` | 0x00010400 | 0x00010300 | 0x00010400 on the RTL and the final netlist | the same |
| abstract | equal to release 1.2's | equal | equal (`make abstract-check`) | the same layout |
| latencies | 1,024 a block, at most 1,000 to a header, at most 7 on the packer path | 781, 721, 930, 959; 1,024; 7 | 781, 721, 930, 959; 1,024; 7 (RTL and final netlist) | 778 sustained, 930, 959; 1,024 (bench at 11.111 ns) |

The ten SRAMs stand turned a quarter in two rows of five (run r80), which
gives the logic one centre strip along the data flow. That change closed
the route after the three-row plan of the specification had stayed at
14,443 router markers (runs r62 to r76). The clock gates are copied into
clusters of at most 8 registers (r77, packed from release 1.3 on, r114),
every SRAM input, read data and clock pin has a cell of its own beside it
(r78, r82, r84, r90), and the rows deep in the gaps serve those cells alone.
Release 1.1 recovered power and area in the builder (records r79, r96 and
r98), release 1.2 gates the SRAM ports' clocks (records r105 and r106), and
release 1.3 recovers the clock tree's power (records r113 and r114), and
release 1.4 adds the 90 MHz grade (records r117 to r119), and release
1.4.1 adds `STATUS` by a metal-only ECO (records r123 and r124). The table gives
each target of the specification against the measured figure of the
release run on the layout handed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty; 90 MHz in the faster grade | 80 MHz: +0.922 ns at ss_100C_1v60, +2.790 ns at tt, +3.259 ns at ff; 90 MHz: +0.227, +1.426 and +1.895 ns (estimates on SRAM paths, typical-only SRAM model) | r124 |
| hold | met at every corner, 50 ps uncertainty | +0.121 ns at ff_n40C_1v95, met in both modes at every corner in both grades | r124 |
| SRAM port gates | enable before the clock at the gate | setup slack +3.396 ns at ss (+2.007 ns at 90 MHz), hold +0.607 ns at ff (worst of 16) | r124, `make sram-pins` |
| recovery and removal | met in both modes at every corner | removal +0.886 ns at ff, recovery +7.549 ns at ss (+6.160 ns at 90 MHz); core reset spread 0.223 ns at ss | r124, `make reset-trees` |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes and both grades; the bus slave's changed paths at +2.714 ns setup at ss and +0.302 ns hold at ff | r124, `make eco-report` |
| throughput | 1,024 cycles a block | 1,024 on the RTL and on the final netlist, at both periods | bench `workload`; `make latency-netlist` (latency page) |
| header latency | at most 1,000 cycles | 781 sustained (778 at 11.111 ns), 721 short after full, 959 after a 400-cycle stall, on the RTL and on the final netlist | bench `workload`, `short`, `backpressure`; latency page |
| packer path | at most 7 cycles | 7 (6 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 36,802 (first estimate about 37,000) | synthesis of the patched RTL of release 1.4.1 gives 36,270 standard cells (the sign-off's count; 36,271 for release 1.4, 1,264 fewer than release 1.3); the ECO layout keeps release 1.4's cells, and release 1.4's layout adds 644 spare cells and ties | r124 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen with the RTL of release 1.0 (45% of its netlist) | commit ef4de68 |
| routing | signals on met1 to met4, clean | no router markers; routing, DRC, LVS and antenna pass; the ECO routes 145 nets on li1 to met4 | r124 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 121.7 ps at the clock pins in `make clock-tree` (layout margin 135 ps), 131.4 ps at worst inside the trees (150 ps); port skew 0.177 ns at ss | r124, `make clock-tree` |
| electrical | Liberty and SDC slew, load and fanout | met in both grades; worst read pin load 10.18 fF of 27.6 (layout margin 24.8 fF) | r124, `make sram-pins` |
| SRAM inputs | held to 0.3 ns in the layout (the tables stop at 0.04 ns) | all 482 within 0.3 ns at ss, worst 0.180 ns (estimate) | r124, `make sram-pins` |
| static IR drop | 3% per rail, each SRAM at 4 mW (4.5 mW at 90 MHz) | 0.026% (0.030% at 90 MHz) with the straps as ideal supplies (estimate) | r124 |
| power | at most 85.0 mW on the workload (95.6 mW at 90 MHz) | 83.47 mW (estimate): SRAMs 49.35, clock tree 15.96, flip-flops 10.56, other logic 7.60; 93.82 mW at 90 MHz | r124 |
| equivalence | netlists equal to the RTL | the sign-off proves the ECO's final netlist against the patched RTL and its synthesis; `make final-equiv` proves it, with the clock gate copies folded into their gates | r124 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | the patched bench's 12 runs pass on the patched RTL and netlists at both periods; 100% and 99.6%; 27 of 30 and 18 of 20 | r124 |

The hand-off views (GDS, abstract LEF, netlist with and without supply
connections, an SDC for each mode, corner and grade that sources nothing,
a Liberty view for each corner and grade, and a SPEF for each corner) are
built from the layout by `make views` and read back by `make views-check`, which gives the sign-off's
figures at every corner (integration notes). Every figure in the table
comes from the release run r124 on commit a0696de where the row names it,
and from release 1.4's release run r119 on commit d7f2a01, on the same
cells and clock trees, where it names r119.

In release 1.4.1's draw (r124) the survivors are 10, 11, 26, 106 and 108,
release 1.4's 9 and 10 renumbered 10 and 11 by the changed slave; the
numbers below are release 1.4's. No mutant of the changed slave survives.
The mutant check draws release 1.3's four survivors again, numbered 9, 10,
26 and 108 in release 1.4's draw (9, 10, 25 and 106 in release 1.3's; design review
rows R8-1 and R5-5, records r88 and r97), and one new one, 106, in the
restructured canonical code unit (record r118). No bench run catches them,
and none was seen to change an output port.

Mutant 26 (25 in release 1.3, 24 in the earliest records) clocks the gate
of slot 1 of run 2 in the merge on the inverted core clock, so the slot
takes its word at the falling edge of the cycle in which it is written.
`make merge-proof` proves by k-induction, on the merge at the design's 16
runs of 2 slots, that no slot is written while it holds the head of a run
with data, and that the changed merge gives the same `read_cs`,
`read_addr` and `leaf_valid`, and the same leaf key while it is valid, at
every clock phase, under the input assumptions listed in record r88. Scan
shift is not covered. 9, 10 and 108 have no proof. By-hand runs of all 12
bench runs and the engine unit bench on a changed copy of the RTL of
commit aaf6a77 show no port change for any of them (r97). In them, 10
loads `choice_method` in every `BASE` cycle, so that it differs from `BASE`
through `PICK` but never while `choice_ready` is high, and 108 changes the
rank limits only during `PREP`, which ends before the final pass reads
them. 9 differs in no bench run. Mutant 106 holds `init_busy` at 1 in the
load of entry 3 of `next_code`. `make canon-index-proof` proves by
k-induction that `init_index` is never 3 outside the walk and that the
mutant changes no field (record r121), so no test can tell it apart.

Open items:

- **The clock tree's skew**: `clk` skew at ss is 0.451 ns (0.499 in release
  1.3, against release 1.3's aim of 0.33 ns). Gate copies of one to eight
  registers drive their registers at different speeds, and the split of
  slow tree nets, which holds every pin inside the trees to 150 ps at tt,
  speeds up the branches that it touches (records r114 and r119). At
  90 MHz the skew between the buffer banks' and the code tables' SRAM
  clocks costs the half-cycle read about 0.3 ns; the tree aims those clocks
  at the two ends of the registers' range, which its estimates at the clock
  tree stage steer only to within about 0.2 ns (record r118). Setup and hold
  pass at every corner in both grades.
- The half-cycle read from the buffer banks into the code tables has
  +0.227 ns at 90 MHz in release 1.4.1 (+0.258 ns in release 1.4), and that
  figure rests on the SRAM's typical-only model. Before the routed repair
  was aimed at 0.25 ns it came out between +0.005 and +0.041 ns on layouts
  that differed only in the tree's choices (record r118), and the ECO took
  31 ps of it by routing again a read bus net that lay over two used
  spares' outputs (record r123). The floorplan document says what a later
  layout would change (design review row R14-1).
- The ECO routes 145 nets, 136 of them nets of release 1.4: 17 changed, 19
  whose wires lay over a used spare's or the moved tie's output, and 100
  within 3 um of the 14 markers that a first route attempt left. A route on
  met1 to met3 alone failed (record r123), so release 1.4.1 changes the
  masks of li1 to met4 and their vias; met5 and via4 stay. `make
  eco-report` times every used spare, the changed paths and every net
  routed again on the router's timer, whose figures lie within 1 ps of the
  sign-off's on the half-cycle read here.
- Every SRAM path, the power and the IR drop rest on the SRAM's typical-only
  Liberty view and are estimates; the IR drop takes the met5 straps as ideal
  supplies.
- The checks bound into the canonical code unit (the reach of each entry)
  and into the packer (the read bus idle in every second slot) run in `make
  bench`, `make units` and `make sram-reads`, not in the sign-off's bench,
  whose design check refuses a bench file that binds into a unit.
  `make intake-proof` and `make canon-proof` prove the restructured intake
  and canonical code unit equal to release 1.3's (record r121): the intake
  at every output from reset with resets of two edges or more (`smp_count`
  outside reset), the canonical code unit in every field taken outside a
  walk with the counts held through the walk. That the engine holds the
  counts through the walk is checked by the reach check in the benches, not
  proved.
- No check of the sign-off sees the REVISION patch ties; `make spare-reach`
  holds each within 50 um of its register with the output of its bit's
  expected value in use and the other free (0x01 in release 1.4.1, read
  from the patched bench's `REVISION`), and the benches read 0x00010401 on
  the patched RTL and the ECO's final netlist.
- The project's equivalence checker gives no answer on a routed netlist:
  it pairs no register behind the clock gate copies of the clock tree stage
  (three attempts, record r101, on the routed netlist of release 1.1.1).
  `make final-equiv` therefore proves a copy of the final netlist in which
  each copy hands its loads back to its gate, after checking that both take
  the same clock, enable and test enable. The sign-off's own equivalence
  checks compare the unfolded netlist.
- The packer-path latency is measured on the RTL only; its bench needs the
  buffer's read strobe, which the flat netlist does not keep.
- Mutant 26's proof assumes the merge's input environment (record r88) and
  does not cover scan shift. Mutants 9, 10 and 108 rest on by-hand runs and
  reasoning alone (r97), 106 on reasoning alone, and no bench run resets the
  core while `fetch2_valid` is set, the one state that mutant 9 changes. The
  SRAM wrapper's two mutants are caught only by the `random_start` run, the
  one run with `scan_en` high; the wrapper's unit bench catches the same
  faults. The locked top-level bench also misses four of eight mutants of
  the new intake that were made by hand; the intake's unit bench catches
  them (record r118).
- The mutant draw of seed 2 (27 of 30, 19 of 20 on release 1.2's RTL) left
  four survivors, 8, 13, 26 and 108 of that draw (record r108). `make
  merge-node-proof` proves that 8 changes no output of the merge. 13, 26
  and 108 rest on reasoning and by-hand runs. That draw was not repeated on
  release 1.4's RTL.
- The patched bench's tests of a write, a wrong size and a wrong alignment
  of `STATUS` fail on release 1.4's RTL only through the legal `STATUS`
  read that follows each, since 0x030 already took ERROR there. Its
  `bus_reset` test of `STATUS` at 1 holds `rst_n` low through the bus
  reset, so it is a bus reset inside a core reset. The top-level bench
  times `STATUS` from the interface page's two `clk` and two `hclk` stages;
  the control unit bench reads the slave's `core_up` itself. `make
  sram-access` and the packer-path bench run release 1.4's RTL, which the
  change does not reach.
- The outline stays the one fixed at the freeze of release 1.0. The
  specification's 45% starting utilization held for that netlist.
- Release 1.4 is laid out and signed off at `PRESORT_WIDTH` 16 only. At
  width 32 the presort's insert misses setup on placement estimates (design
  review row R8-3).
- The router's timer differs from the sign-off's by up to 0.11 ns on a few
  register paths, 0.23 ns on port paths and 0.15 ns on the half-cycle read,
  so the project's reports that give a slack state their set-up and only
  the sign-off's figures are judged (design review row R12-4, records r112
  and r118).

## Using it

You need the `signoff` command (the project's sign-off, `signoff help`), the
sky130 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and Python 3
with pytest. The synthesis, layout, simulation and equivalence tools and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks: the grade's constraints against the product's, model tests, unit benches, sign-off of the function group (and the grade's bench at 11.111 ns), the patched bench of release 1.4.1 on the patched RTL in both grades and its control unit bench, the withdrawn memory case, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off of both grades |
| `make bench` | the top-level testbench, every run, at 12.5 ns and at 11.111 ns, with the canonical code unit's reach check bound in |
| `make grade-constraints` | writes the 90 MHz grade's constraints in `constraints90/` from the product's (`make grade-constraints-check` compares them) |
| `make units` | the unit benches, the SRAM wrapper's among them |
| `make sram-reads` | checks bound into the units that every SRAM read is taken only in the cycle after its access, and that the buffer's read bus is zero in every second slot of a word, on every testbench run |
| `make sram-access` | the accesses of each SRAM port over the workload run |
| `make place` | synthesis, floorplan, scan, spare cells, REVISION patch ties and placement of the RTL in `rtl/` into `build/henc` |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make reset-trees-placed` | the reset trees of the placed design on the placement estimates |
| `make gds` | clock trees, routing, routed ECO, final views and the GDS of the layout in `build/henc` |
| `make signoff` | release 1.4.1: rebuilds release 1.4 from commit d7f2a01 in `build/base`, stops unless its final DEF is r119's, applies the ECO, runs the whole sign-off of the ECO layout in both grades (`signoff/henc_eco.toml`, `signoff/henc90_eco.toml`), then the project's own checks on it, the reset trees and SRAM port gates at each grade, the patch-tie refusal and the ECO's refusals |
| `make eco-source` | copies of `rtl/` and `tb/` under `build/eco/src` with `eco/status_rtl.patch` and `eco/status_bench.patch` applied |
| `make eco-bench`, `make eco-units` | the patched bench on the patched RTL at 12.5 and 11.111 ns, and the patched control unit bench |
| `make eco-synth` | synthesis of the patched RTL into `build/eco/synth`, the sign-off's reference for the ECO |
| `make base-identity` | release 1.4 rebuilt from its commit, and its final DEF checked against r119's SHA-1 |
| `make eco-changes` | the slave's registers and outputs whose logic differs between the syntheses of release 1.4 and of the patched RTL |
| `make eco-layout`, `make eco-gds` | the ECO on the rebuilt release 1.4: edit (`eco/status.tcl` on spares), route of the listed nets, splice, final database, netlist and GDS in `build/henc_eco` |
| `make eco-refusals` | the edit run on bad inputs (a missing, used, far or wrong spare, a kind no spare has, a moved tie) and the identity check on another SHA-1; passes only when each stops with its message |
| `make eco-report`, `make eco-picture` | timing of each used spare, the changed paths, every net routed again and the five worst paths at both grades, modes and corners; the close-up of the change in `doc/images` |
| `make final-check` | the final layout against the floorplan and scan targets, fill and decap cells aside |
| `make spare-report` | the spare cells used and left in the layout in `CHECK_BUILD`, by cluster and kind, with each used cell's function |
| `make spare-reach` | the free spares within 150 um of the read data registers and of every register at an output port, each unit's share of free spare gates, release 1.2.1's patch replayed on them, the used spares with their function, and the REVISION patch ties against the value in `SPARE_REACH_REVISION` (`tb/henc_revision.svh`), in the layout in `CHECK_BUILD` (set `SPARE_REACH_DEF` for a placed DEF) |
| `make spare-reach-refusal` | the same check on the layout in `PLAN_BUILD`, whose ties were not moved, against a patched `SPARE_REACH_REVISION`; passes only when the check fails on the tie of bit 0 alone |
| `make rule-spacing` | every net's wires and vias against the spacing of the clock wire rule in the layout in `CHECK_BUILD` |
| `make final-equiv` | equivalence of the final netlist, its clock gate copies folded, with the RTL |
| `make abstract-check` | the abstract LEF against release 1.2's, which equals 1.1.1's (outline, pins and their order, shapes, obstructions) |
| `make views` | hand-off views of release 1.4.1 into `build/henc_eco/views`, with an SDC and Liberty view of each grade (see the integration notes) |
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
| `make intake-proof` | the proof that the intake equals release 1.3's, with a planted change that must fail (outside CI, under 10 s) |
| `make intake-equiv` | the equivalence checker's proof of the intake against release 1.3's at every output but `smp_count` (outside CI, under 10 s) |
| `make canon-proof` | the proof that the canonical code unit equals release 1.3's outside the walk, with a planted change that must fail (outside CI, under 20 s) |
| `make canon-index-proof` | the proof behind mutant 106: `init_index` is never 3 outside the walk (outside CI, under 5 s) |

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
