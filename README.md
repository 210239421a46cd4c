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

The picture is the routed design of release 1.6 (release run r133, commit
e34ac7e) at 0.55 um a pixel, without its routes: the ten SRAMs turned a
quarter in two rows of five along the north and south edges, the logic in
the centre strip between them along the data flow, and the cells that serve
the SRAM pins in the gaps between the macros (input drivers and their relays
cyan, read buffers yellow, SRAM clock buffers magenta, SRAM port gates
green, spare cells red, in clusters in the centre strip). Open it at full
size to read the rows of the centre strip and of each gap.

## Status

**Release 1.6 is signed off in both speed grades and is the block handed
off.** It is a new layout of the whole block, built by the same scripts on
release 1.5's outline, pins, macro columns and supply grid, from RTL in
which the bus reset holds the bus slave off from the moment `hresetn`
falls: the synchronized reset level gates the address decode and the write
launch in two gates of their own, which the bus reset tree feeds ahead of
every flop that it clears, and the request fields follow every address
phase while no request is open, so the request toggle alone decides each
transfer. No address phase is taken in the reset, also one that the master
still drives after the fall, and `MODE` and the counters keep their values
(specification, Resets of the register handshake and Release 1.6; design
review rows DR-26 to DR-32). `REVISION` reads 0x00010600.

The release run r133 (`make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record` in a clean clone of commit e34ac7e) gives `SIGNOFF
PASS henc: 29 passed` (80 MHz) and `SIGNOFF PASS henc90: 29 passed` (90 MHz)
on one layout, the size check at 36,204 cells against the bound of 55,500
among them, and every project check passes on it (floorplan and scan check,
scan shift of the final netlist, four-state reset, reset trees with the
held-off gates ahead of the bus reset pins and SRAM port gates at each
grade, clock tree, SRAM pins, folded equivalence, spares, spare reach with
the REVISION patch ties, the clock rule's spacing, and the abstract, equal
to release 1.2's). `make views` and `make views-check` give and read back
the views of both grades. Every cycle figure holds in both grades: 1,024
cycles a block, at most 1,000 cycles to a header and at most 7 on the
packer path. The runs of release 1.6 are recorded in records r130 to
r133. The landing checks (`.ci/run` with an empty HOME in a clean clone of
e34ac7e) passed in 18 min 32 s. The commits after e34ac7e hold documents
and records alone.

The worst path of the 90 MHz grade is the literal port, at +0.206 ns at ss,
and the half-cycle read from the buffer banks into the code tables has
+0.277 ns (estimate on the SRAM's typical-only model), against +0.113 ns in
release 1.5. Power on the workload is 83.59 mW at 80 MHz and 93.95 mW at
90 MHz against goals of 85.0 and 95.6 mW (estimates).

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
| 1.5 | 4097e69 | r128 | `SIGNOFF PASS henc: 29 passed` and `SIGNOFF PASS henc90: 29 passed` on one layout |
| 1.6 | e34ac7e | r133 | `SIGNOFF PASS henc: 29 passed` and `SIGNOFF PASS henc90: 29 passed` on one layout |

Each release is rebuilt from its own commit: `make signoff` in a checkout
of the commit builds that release and signs it off. The metal-only ECOs
live in their release commits: release 1.1.1's in 91c0316, release 1.2.1's
in 662b1e8 (its scripts in `eco/`, last on main at d2a9601) and release
1.4.1's in `eco/` of a0696de, which rebuild their base layouts, release 1.1
from e5a0820, release 1.2 from 815837d and release 1.4 from d7f2a01, by
themselves. Release 1.4.1's scripts, patches and configurations stay in
`eco/` and `signoff/`, outside the build and CI, and run from the Makefile
of commit 83ee020.

| target of release 1.6, against release 1.5 | aim | release 1.5 (r128) | release 1.6, 80 MHz (r133) | release 1.6, 90 MHz (r133) |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` in both grades on one layout | `SIGNOFF PASS henc: 29 passed`, `SIGNOFF PASS henc90: 29 passed` | `SIGNOFF PASS henc: 29 passed` | `SIGNOFF PASS henc90: 29 passed` |
| `MODE` write with a `CLEAR` held behind it, `hresetn` 50 ps before the second `hclk` edge, the master idle only 50 ps after it | the counters and `MODE` kept | counters cleared (1.5's RTL) | kept (`make units`, bench run `bus_reset`) | the same RTL |
| `hresetn` 100 to 5 ps before the edge that takes a core read, request toggle 80 ps late | no write repeated or made up | not measured | every `CLEAR` and `MODE` write applied once (`make units`) | the same RTL |
| held-off gates against the bus reset pins | reached no later, at ss and ff with derates | no such gates | +0.502 ns at ss, +0.181 ns at ff (`make reset-trees`) | the same tree |
| size check | at most 55,500 cells (1.5 times the specification's 37,000) | 36,137 cells | 36,204 cells | 36,204 cells |
| setup at ss (tt, ff) | met | +0.831 ns; +0.113 ns at 90 MHz | +0.971 ns (+2.764, +3.215) | +0.206 ns (+1.400, +1.851), literal port; half-cycle read +0.277 ns |
| hold at ff | met | +0.082 ns | +0.100 ns | +0.100 ns |
| power on the workload (estimate) | at most 85.0 mW at 80 MHz, 95.6 mW at 90 MHz | 83.45 and 93.80 mW | 83.59 mW | 93.95 mW |
| `clk` skew and core reset spread at ss | spread at most 0.5 ns | 0.519 ns, 0.453 ns | 0.428 ns, 0.457 ns | the same trees |
| `REVISION` patch ties | within 50 um of their registers | farthest 48.1 um | farthest 8.2 um | the same layout |
| free spares within 150 um of the worst read data register | 15 `mux2`, 10 `nand2`, 10 `nor2`, 10 `inv`, 3 strong buffers; release 1.2.1's 23-gate patch fits | 21, 14, 14, 14, 4 | 15, 10, 10, 10, 3; the 23 gates within 60.7 um | the same layout |
| `REVISION` | 0x00010600 | 0x00010500 | the bench's 12 runs pass on the RTL and the final netlist | the same at 11.111 ns |
| latencies | 1,024 a block, at most 1,000 to a header, at most 7 on the packer path | 781, 721, 930, 959; 1,024 | 781, 721, 930, 959; 1,024 (RTL and final netlist) | 778 sustained, 930, 959; 1,024 (bench at 11.111 ns) |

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
release 1.4 adds the 90 MHz grade (records r117 to r119), release
1.4.1 adds `STATUS` by a metal-only ECO (records r123 and r124), and
release 1.5 lays the block out anew with the handshake's resets mended
(records r126 to r128), and release 1.6 holds the bus slave off in a bus
reset (records r130 to r133). The table gives
each target of the specification against the measured figure of the
release run on the layout handed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty; 90 MHz in the faster grade | 80 MHz: +0.971 ns at ss_100C_1v60, +2.764 ns at tt, +3.215 ns at ff; 90 MHz: +0.206, +1.400 and +1.851 ns, the literal port at ss, the half-cycle read +0.277 ns (estimates on SRAM paths, typical-only SRAM model) | r133 |
| hold | met at every corner, 50 ps uncertainty | +0.100 ns at ff_n40C_1v95, met in both modes at every corner in both grades | r133 |
| SRAM port gates | enable before the clock at the gate | setup slack +3.171 ns at ss (+1.782 ns at 90 MHz), hold +0.691 ns at ff (worst of 16) | r133, `make sram-pins` |
| recovery and removal | met in both modes at every corner | removal +0.335 ns at ff (bus reset tree), recovery +7.546 ns at ss (+6.157 ns at 90 MHz); core reset spread 0.457 ns at ss; the bus reset reaches its held-off gates 0.502 ns (ss) and 0.181 ns (ff) before its first reset pin | r133, `make reset-trees` |
| bus clock | 50 MHz, 600 ps uncertainty | met in both modes and both grades | r133 |
| throughput | 1,024 cycles a block | 1,024 on the RTL and on the final netlist, at both periods | bench `workload`; `make latency-netlist` (latency page) |
| header latency | at most 1,000 cycles | 781 sustained (778 at 11.111 ns), 721 short after full, 959 after a 400-cycle stall, on the RTL and on the final netlist | bench `workload`, `short`, `backpressure`; latency page |
| packer path | at most 7 cycles | 7 (6 to 7 over seeds 1 to 3) | packer-path unit bench |
| cells | planned size 36,802 (first estimate about 37,000); the size check's bound is 1.5 times 37,000 | synthesis gives 36,204 standard cells (the sign-off's count, 67 more than release 1.5's); the layout adds 614 spare cells and ties | r133 |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | 2,197.88 x 1,370.88 um, 3.013 mm2, frozen with the RTL of release 1.0 (45% of its netlist) | commit ef4de68 |
| routing | signals on met1 to met4, clean | no router markers; routing, DRC, LVS and antenna pass | r133 |
| clock tree | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | 127.0 ps at the clock pins in `make clock-tree` (layout margin 135 ps), 138.1 ps at worst inside the trees (150 ps); port skew 0.144 ns at ss | r133, `make clock-tree` |
| electrical | Liberty and SDC slew, load and fanout | met in both grades; worst read pin load 10.10 fF of 27.6 (layout margin 24.8 fF) | r133, `make sram-pins` |
| SRAM inputs | held to 0.3 ns in the layout (the tables stop at 0.04 ns) | all 482 within 0.3 ns at ss, worst 0.180 ns (estimate) | r133, `make sram-pins` |
| static IR drop | 3% per rail, each SRAM at 4 mW (4.5 mW at 90 MHz) | 0.030% (0.034% at 90 MHz) with the straps as ideal supplies (estimate) | r133 |
| power | at most 85.0 mW on the workload (95.6 mW at 90 MHz) | 83.59 mW (estimate): SRAMs 49.35, clock tree 16.11, flip-flops 10.55, other logic 7.58; 93.95 mW at 90 MHz | r133 |
| equivalence | netlists equal to the RTL | the sign-off proves the final netlist against the RTL and its synthesis; `make final-equiv` proves it, with the clock gate copies folded into their gates | r133 |
| testbench, coverage, mutants | passes; 90% lines and branches; 26 of 30 and 14 of 20 | the bench's 12 runs pass on the RTL and the netlists at both periods; 100% and 99.6% (99.8% at 90 MHz); 26 of 30 and 18 of 20 | r133 |

The hand-off views (GDS, abstract LEF, netlist with and without supply
connections, an SDC for each mode, corner and grade that sources nothing,
a Liberty view for each corner and grade, and a SPEF for each corner) are
built from the layout by `make views` and read back by `make views-check`, which gives the sign-off's
figures at every corner (integration notes). Every figure in the table
comes from the release run r133 on commit e34ac7e and the runs that followed
it in the same clone.

In release 1.6's draw (r133) the survivors are 10, 11, 25, 30, 106 and
108, as in release 1.5's. Mutant 23 lets a merge node pop its second input
when both inputs hold the end key, which is always 0xFFFFF, so it changes
nothing. The sign-off's own analysis sets it aside, as in release 1.5, but
left it undecided while the reset synchronizers' selects were instantiated
cells (record r130). 10, 11, 25, 106 and 108 are release 1.4's 9, 10, 26,
106 and 108, renumbered by the changed slave, and the numbers below are
release 1.4's.
Mutant 30 holds the output of the new synchronizer that clears the core
end of the handshake (`u_core_hold`) at 1. With the minimum reset lengths
the core end then follows the request toggle, which the bus side clears
while the core is in reset, so no port differs. The control unit bench
checks that a core reset clears the core end before the bus side's clear
can reach it, and fails on this mutant (`make units`). The mutant check draws release 1.3's four survivors again, numbered 9, 10,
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

- **The clock tree's skew**: `clk` skew at ss is 0.519 ns (0.450 in release
  1.4.1, 0.499 in release 1.3, against release 1.3's aim of 0.33 ns). Gate copies of one to eight
  registers drive their registers at different speeds, and the split of
  slow tree nets, which holds every pin inside the trees to 150 ps at tt,
  speeds up the branches that it touches (records r114 and r119). At
  90 MHz the skew between the buffer banks' and the code tables' SRAM
  clocks costs the half-cycle read about 0.3 ns; the tree aims those clocks
  at the two ends of the registers' range, which its estimates at the clock
  tree stage steer only to within about 0.2 ns (record r118). Setup and hold
  pass at every corner in both grades.
- **The 90 MHz grade's margin**: the literal port has +0.206 ns at ss and
  the half-cycle read from the buffer banks into the code tables +0.277 ns
  (+0.113 ns in release 1.5, +0.258 ns in release 1.4). The half-cycle
  figure rests on the SRAM's typical-only model. The routed repair aims at
  0.25 ns on the router's timer, which reads the half-cycle read better
  than the sign-off (records r126 and r127). Release 1.6 takes none of the
  floorplan document's changes for this margin (Half-cycle read margin,
  design review row R14-1).
- **The read data spares** stand at the asked figures exactly: 15 `mux2`,
  10 `nand2`, 10 `nor2`, 10 `inv` and 3 strong buffers within 150 um of the
  worst read data register (21, 14, 14, 14 and 4 in release 1.5). The
  control unit's region keeps the 32 registers within about 140 um of each
  other, against about 90 um in release 1.5 (records r131 and r133).
- The core reset's spread is 0.457 ns at ss against the bar of 0.5 ns
  (0.453 ns in release 1.5). Its tree is one level deeper than release
  1.5's (depth 9), since the even halving above the leaves doubled a level
  on this placement.
- The routed ECO's split of long wires acts on loads over 0.70 ns on the
  router's extraction of the slow corner, which read 0.749 ns where the
  sign-off read 0.841 ns (record r127). It holds the sign-off's 0.75 ns only
  while the two differ by less than about 7%; the repair's own 0.65 ns
  limit keeps the other pins clear.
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
  expected value in use and the other free (0x00 in release 1.6, read
  from the bench's `REVISION`), and the benches read 0x00010600 on the RTL
  and the final netlist.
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
- The benches of the bus reset are zero-delay simulations of the control
  unit, with the timing they need modelled in copies of the RTL. The skew
  bench gives release 1.4.1's acknowledge flop a reset 40 ps late and shows
  the fault only there, and the tear bench gives the request toggle the
  decode 80 ps late. Under that model the slave still launches a core read
  whose address phase the reset's fall meets within the model's delay. The
  read has no effect and is answered while the reset lasts. The order that
  the design needs on silicon, the held-off gates ahead of the reset pins,
  is checked by `make reset-trees` on the extracted layout, not simulated,
  and takes no credit for the flops' clear-to-output delay. No gate-level
  or timed simulation was run, and zero-delay simulation shows no
  metastability.
- `u_launch_gate` makes no difference in zero-delay simulation, because the
  transfer state's clear stops a write's launch too. It is kept so that the
  launch follows the reset level ahead of every reset pin (design review row
  DR-31). A mutant of it would survive, and the draw of r133 holds none.
- A master whose own flops leave reset at the first `hclk` edge after
  `hresetn` rises must not start a transfer before the second edge, as the
  interface's Resets section has required since release 1.0 (design review
  row DR-23).
- The outline stays the one fixed at the freeze of release 1.0. The
  specification's 45% starting utilization held for that netlist.
- Release 1.6 is laid out and signed off at `PRESORT_WIDTH` 16 only. At
  width 32 the presort's insert misses setup on placement estimates (design
  review row R8-3).
- The router's timer differs from the sign-off's by up to 0.11 ns on a few
  register paths, 0.23 ns on port paths and about 0.35 ns on the half-cycle
  read,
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
| `make ci` | the landing checks: the grade's constraints against the product's, model tests, unit benches (the bus reset benches among them), sign-off of the function group (and the grade's bench at 11.111 ns), the withdrawn memory case, the flow through placement with its checks (the placed reset trees and the refusal of bad ones among them), equivalence of the placed netlist, the early sign-off of both grades |
| `make bench` | the top-level testbench, every run, at 12.5 ns and at 11.111 ns, with the canonical code unit's reach check bound in |
| `make grade-constraints` | writes the 90 MHz grade's constraints in `constraints90/` from the product's (`make grade-constraints-check` compares them) |
| `make units` | the unit benches, the SRAM wrapper's among them |
| `make sram-reads` | checks bound into the units that every SRAM read is taken only in the cycle after its access, and that the buffer's read bus is zero in every second slot of a word, on every testbench run |
| `make sram-access` | the accesses of each SRAM port over the workload run |
| `make place` | synthesis, floorplan, scan, spare cells, REVISION patch ties and placement of the RTL in `rtl/` into `build/henc` |
| `make groute` | global route and the congestion map |
| `make check` | the placed design against the floorplan and scan targets |
| `make reset-trees-placed` | the reset trees of the placed design on the placement estimates, with the held-off gates' lead on the reset pins |
| `make reset-hold-refusal` | the reset tree report on three bad inputs that it must refuse (held-off gates on a leaf buffer, a gate missing from the list, no sampling flop named) |
| `make gds` | clock trees, routing, routed ECO (repair, SRAM pin cells, split of long wires over the slew limit, antennas), final views and the GDS of the layout in `build/henc` |
| `make signoff` | release 1.6: builds the layout in `build/henc` from the RTL, runs the whole sign-off of it in both grades (`signoff/henc.toml`, `signoff/henc90.toml`), then the project's own checks on it, the reset trees and SRAM port gates at each grade |
| `make final-check` | the final layout against the floorplan and scan targets, fill and decap cells aside |
| `make spare-report` | the spare cells used and left in the layout in `CHECK_BUILD`, by cluster and kind, with each used cell's function |
| `make spare-reach` | the free spares within 150 um of the read data registers and of every register at an output port, each unit's share of free spare gates, release 1.2.1's patch replayed on them, and the REVISION patch ties against the value in `SPARE_REACH_REVISION` (`tb/henc_revision.svh`), in the layout in `CHECK_BUILD` (set `SPARE_REACH_DEF` for a placed DEF) |
| `make rule-spacing` | every net's wires and vias against the spacing of the clock wire rule in the layout in `CHECK_BUILD` |
| `make final-equiv` | equivalence of the final netlist, its clock gate copies folded, with the RTL |
| `make abstract-check` | the abstract LEF against release 1.2's, which equals 1.1.1's (outline, pins and their order, shapes, obstructions) |
| `make views` | hand-off views of release 1.6 into `build/henc/views`, with an SDC and Liberty view of each grade (see the integration notes) |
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
