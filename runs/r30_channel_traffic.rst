r30 to r33 Channel traffic by unit, turned macros and routed widths
===================================================================

r13 met the clock after placement but overflowed by 52,211 at global route,
in channels A and B and in gap 3-4 of the middle row. Signal counts per cut
did not say which signals those were, so ``make cuts``
(``scripts/cut_nets.py``) now reads the global route's guides, joins each
buffer tree into one signal, and names the units and SRAM pins at its ends
at each column cut of the channels and through each gap. On the r13
settings (r30a) the worst cuts held::

   channel A, cut worst at x 1373.1: 225 signals (met1 121, met3 106)
        47  u_engine.u_header -> u_engine.u_header
        32  u_buffer -> buf_bank0.din0,buf_bank1.din0,buf_bank2.din0,...
        31  buf_bank0.dout0 -> u_buffer
        12  buf_bank1.dout0 -> u_buffer
        11  code_table0.dout1 -> u_packer
   channel B, cut worst at x 1704.3: 298 signals (met1 170, met3 141)
        89  u_engine.u_scorer -> u_engine.u_scorer (with scan)
        30  u_engine.u_cache -> u_engine,u_engine.u_cache scan,u_engine.u_expander
        28  code_table1.dout0 -> u_packer
        23  u_engine -> table_cache.din0,u_engine
   middle row, g34: 256 signals
       142  u_engine.u_scorer -> u_engine.u_scorer (with scan)
        28  u_buffer -> u_packer
        39  code_table0.dout1, code_table1.dout1 -> u_packer

The causes, in order of size:

* Units that have no region spread along the channels, and their own nets
  then fill them: the header in the centre of channel A, the histogram with
  its 512-flop presence maps in its west half, and the scorer on both sides
  of the middle row at column 4, where 142 of its own nets crossed gap 3-4.
* The margins were sized from the r05 counts for 169 and 97 signals and
  carried 73 and 21, while gaps 2-3 and 3-4 carried 135 and 256.
* Synthesis joins banks 1 and 2 in one gate of the bank select and banks 0
  and 3 in another (``a22o`` and ``a221o`` on each of the 32 bits). With
  the banks in the plan's order, bank 0's read data ran east along channel
  A to the second gate.
* The table cache, R0 in the south row, faced channel S (24 um) with its
  port 0 edge, so its writes ran along the die edge.

Layer adjustments were read and left alone: the placer does not see them
(``flow/place.tcl`` sets none), and ``flow/groute.tcl`` keeps half of met1
for pin access and a fifth of met2 to met4.

Trials
------

Every trial ran floorplan, placement and global route with 4 threads on a
fixed netlist. Three netlists were used, because the RTL changed during the
work: commit 3aa124d (whose placement in r30a equals r15's from a clean
clone), commit c3a82a1 (41,462 cells, confirmed by synthesizing the
committed RTL alone), and a
working copy of c3a82a1 with builder changes that were not committed
(41,390 cells). Runs on one netlist with the same settings gave the same
figures to the digit.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - placed WNS (ns)
     - routed WNS, TNS (ns)
     - overflow
   * - r30a
     - 3aa124d
     - r13 settings
     - -0.03
     - -0.98, -15.94
     - 54,279
   * - r30b
     - 3aa124d
     - banks in the order 1, 2, 0, 3
     - +0.20
     - -1.62, -79.68
     - 62,070
   * - r30c
     - 3aa124d
     - regions for every unit, engine in the south
     - -6.85
     - -9.95, -2,852.54
     - 242,034
   * - r30d
     - 3aa124d
     - scorer and cache boxed in the south
     - +0.25
     - -1.16, -51.17
     - 103,845
   * - r30e
     - c3a82a1
     - bank order, table cache MX, north strip 3.9 um
     - +0.29
     - -1.09, -14.48
     - 51,232
   * - r30f
     - c3a82a1
     - r30e with the histogram banks MX
     - +0.26
     - -0.84, -9.30
     - 51,716
   * - r30g
     - c3a82a1
     - r30f with the scorer boxed in channel B east
     - +0.23
     - -3.69, -147.31
     - 112,687
   * - r30h
     - c3a82a1
     - r30f at a density of 0.65
     - +0.28
     - -0.45, -2.11
     - 48,456
   * - r30i
     - c3a82a1
     - r30f at a density of 0.75
     - +0.23
     - -0.78, -14.18
     - 45,509
   * - r30j
     - c3a82a1
     - r30h with widths from its routed counts
     - +0.23
     - -0.41, -3.22
     - 32,335
   * - r31a
     - working copy
     - r13 settings
     - +0.31
     - -2.30, -113.86
     - 54,044
   * - r31b
     - working copy
     - r30j settings
     - +0.28
     - -1.62, -55.47
     - 41,295
   * - r31c
     - working copy
     - r31b with the plan's bank order
     - +0.25
     - -1.12, -28.95
     - 33,589
   * - r31d
     - working copy
     - histogram boxed in gap 1-2
     - failed
     - placement stopped, region 117% full
     -
   * - r31e
     - working copy
     - histogram boxed in gap 1-2 and channel B west
     - +0.29
     - -1.14, -71.81
     - 75,674
   * - r31f
     - working copy
     - r31b at a density of 0.70
     - +0.22
     - -0.78, -16.51
     - 34,517
   * - r31g
     - working copy
     - r31f with the plan's bank order
     - +0.30
     - -0.74, -4.26
     - 31,415
   * - r31h
     - working copy
     - r31g with the histogram banks as before
     - +0.35
     - -1.06, -32.60
     - 39,163
   * - r31i
     - working copy
     - r31g with the table cache R0
     - +0.32
     - -1.01, -13.73
     - 40,915
   * - r31j
     - working copy
     - r31g with the widths of r05
     - +0.27
     - -1.48, -44.60
     - 51,920

Four findings decided the settings:

* Every region that confined a unit made things worse (r30c, r30d, r30g,
  r31d, r31e). The south centre is already filled by the builder and the
  packer, and whatever a box pushes out lands in the gaps of the middle row.
  The regions stay as they were.
* Channel and gap widths from the routed counts (r30h) gave the largest
  gain: the margins drop to the least width of 16 um and gaps 1-2 and 3-4
  grow to 83 and 106 um (r31j against r31g).
* A placement density of 0.70 in place of 0.55 draws cells out of the
  channels (channel A holds 8.2 rows of cells against 10.4) and shortens
  the wires. 0.75 routed with less overflow but a worse slack (r30i).
* Turning the table cache and the histogram banks towards channel B helped
  on both netlists that were compared (r31h, r31i, r32e). The bank order
  cut the read data at the centre of channel A from 44 to 63 signals to 20
  to 31 in every pair, but its effect on the total stayed within the spread
  of placement: better on the committed RTL, worse on the working copy.
  It was kept for the committed RTL.

Result
------

The committed settings were run on the RTL of commit c3a82a1 against the
r13 settings on the same netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - r32a (r13 settings)
     - r32b (committed)
   * - channels A, B, S (um)
     - 64.8, 78.6, 24.2
     - 71.7, 85.5, 17.3
   * - margins and gaps (um)
     - 54.7, 41.9, 72.2, 78.2, 31.7
     - 15.6, 83.3, 57.5, 106.3, 16.1
   * - north strip (um)
     - 10.8
     - 3.9
   * - placement density
     - 0.55
     - 0.70
   * - placed WNS, TNS (ns)
     - +0.24, 0
     - +0.31, 0
   * - routed WNS, TNS, hold (ns)
     - -1.30, -29.97, +0.26
     - -0.45, -3.54, +0.37
   * - overflow (usage)
     - 66,419 (62.8%)
     - 30,019 (54.8%)

Further trials on the same netlist: r32c is r32b with the plan's bank order
(-0.59 ns, 35,267), r32d the same at a density of 0.65 (-0.42 ns, 39,547),
and r32e r32c with the histogram banks as before (-0.83 ns, 36,089).

Three later trials on the same netlist did not beat r32b, and none was
kept: r33a shared the widths out again from r32b's own counts (30,225,
-0.48 ns; channel S fell to 10.4 um, too low for taps), r33b moved one
step of 6.9 um from channel B to channel A (35,452, -0.98 ns), and r33c
boxed the histogram in gap 1-2 of the north row and channel A over columns
1 and 2, with that gap's soft blockage taken out (35,192, -0.98 ns; channel
B improved, channel A got worse).

The overflow that is left lies in channel A over columns 1 and 2 and in
channel B where it meets gaps 1-2, 2-3 and 3-4. The worst cut of channel A
in r32b (x 704 um, 238 signals) carries 113 of the histogram's own nets,
which come from the two 256-bit presence maps with their byte decoders and
read multiplexers spread along the channel, 27 writes of ``hist_bank1``,
bank 1's read data (32) and the buffer's write bus (31). The worst cut of
channel B (x 1,746 um, 284 signals) carries 96 of the scorer's nets, 22 of
the cache, ``code_table1``'s port 0 read data to the packer (30), the
output words to the east pins (21) and the canonical codes to both code
tables (20). The routed worst paths run from the builder's index and the
histogram's bank select to ``build_scratch`` (-0.45 and -0.44 ns), then
the buffer read path from ``buf_bank1`` to ``code_table0`` (-0.43 ns).
The floorplan check passed on r32b. Detailed routing,
the clock tree and equivalence were not run on these layouts, and the
strip of 3.9 um above the north row is not yet proved by the detailed
router. All slacks use ideal clocks and the SRAM's typical-only Liberty,
so every SRAM figure is an estimate.
