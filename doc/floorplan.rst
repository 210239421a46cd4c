Floorplan
=========

Further-HENC is laid out as one flat block on sky130hd. Its ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros are turned a quarter and stand
in two rows of five, one along the north edge and one along the south edge.
The logic lives in the centre strip between the rows, which runs the whole
width of the die along the data flow from the literal pins in the west to
the output pins in the east, and in the mouths of the gaps between the
macros. This page derives the outline, the macro places, the gap widths, the
pins, the supply grid and the scan chains, and tells you how to rebuild and
check them. Figures name the run record of ``runs/`` that produced them.
Every figure on an SRAM path rests on the macro's typical-only Liberty and is
an estimate.

.. figure:: images/henc_floorplan.png

   Placed layout of release 1.1 (release run r100). The picture is drawn by
   ``flow/route_picture.tcl`` (OpenROAD's ``save_image``) at a width of 640
   pixels from the placed DEF, ``build/henc/3_place.def``. ``make picture``
   draws the same view at full size into the build folder.

Outline
-------

The outline is a rectangle of 1.6:1, wide along the data flow. Its area is
the macro area plus the standard-cell area of the scan netlist at 45%
utilization, where the scan netlist is the synthesized netlist with each
flop counted at the area of its scan twin. The outline was frozen with the
RTL at commit 1a564d9 (Further-HENC specification, RTL freeze) and is held
in ``flow/floorplan.toml`` as ``frozen_die_um``, together with the cell
area that fixed it (``frozen_cell_area_um2``). The floorplan script still
prints the area that the current netlist would ask for, and the floorplan
check holds the die to the cell area of the freeze and fails on a die other
than the frozen one.

.. list-table:: Frozen outline (RTL of commit 1a564d9)
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis
     - 40,980 (10,802 registers)
   * - standard cells after the scan swap
     - 497,819 um2
   * - macros (10 x 479.78 x 397.5 um)
     - 1,907,126 um2
   * - outline area asked for
     - 1,907,126 + 497,819 / 0.45 = 3,013,390 um2
   * - height, on the 2.72 um row grid
     - 1,370.88 um
   * - width, on the 0.46 um site grid
     - 2,197.88 um
   * - die area
     - 3,013,030 um2 (1.603:1)
   * - macros in the outline
     - 63.3%

Release 1.1 keeps this outline. Its netlist, synthesized from the RTL of
commit 136ed18, is smaller, so it starts below the 45% that sized the die.

.. list-table:: Netlist of release 1.1 in the frozen outline (release run r100)
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis
     - 36,397 (9,229 registers)
   * - standard cells after the scan swap
     - 439,109 um2
   * - outline area that this netlist would ask for
     - 1,907,126 + 439,109 / 0.45 = 2,882,924 um2
   * - starting utilization of the area clear of the macros
     - 439,109 / (3,013,030 - 1,907,126) = 39.7%
   * - starting utilization of the die, macros included
     - 77.9%

The standard-cell rows stop two sites (0.92 um) short of the west and east
edges, so that the met1 rails do not reach the boundary and become supply
pins.

Macros
------

The macro is 479.78 um wide and 397.5 um tall in its LEF. Five of them side
by side would need 2,398.9 um against the die's 2,197.88 um. Turned a
quarter, the macro is 397.5 um wide and 479.78 um tall, and a row of five
takes 1,987.5 um. That leaves 210.38 um of each row for the four gaps and
the two margins. The LEF declares ``SYMMETRY X Y R90``, which allows the
turned orientations R90, R270, MXR90 and MYR90. Only these four are used.

Vertically, the two rows take 2 x 479.78 = 959.56 um of the 1,370.88 um
height. Each row keeps an edge strip of at least 4.0 um from its die edge,
which the row grid below rounds up to 4.23 um, so the centre strip is
1,370.88 - 959.56 - 2 x 4.23 = 402.86 um high.

.. list-table:: Macro places (lower-left corners, r80)
   :header-rows: 1

   * - row
     - column
     - instance
     - x
     - y
     - orientation
     - port 0 data side
   * - north
     - 1
     - ``buf_bank1``
     - 15.64 um
     - 886.87 um
     - R90
     - east
   * - north
     - 2
     - ``buf_bank0``
     - 464.60 um
     - 886.87 um
     - MXR90
     - west
   * - north
     - 3
     - ``hist_bank0``
     - 884.12 um
     - 886.87 um
     - MXR90
     - west
   * - north
     - 4
     - ``table_cache``
     - 1,335.38 um
     - 886.87 um
     - MXR90
     - west
   * - north
     - 5
     - ``code_table0``
     - 1,784.34 um
     - 886.87 um
     - MXR90
     - west
   * - south
     - 1
     - ``buf_bank2``
     - 15.64 um
     - 4.23 um
     - MYR90
     - east
   * - south
     - 2
     - ``buf_bank3``
     - 454.94 um
     - 4.23 um
     - R270
     - west
   * - south
     - 3
     - ``hist_bank1``
     - 907.12 um
     - 4.23 um
     - R270
     - west
   * - south
     - 4
     - ``build_scratch``
     - 1,345.04 um
     - 4.23 um
     - MXR90
     - west
   * - south
     - 5
     - ``code_table1``
     - 1,784.34 um
     - 4.23 um
     - R270
     - west

The places are written by ``scripts/floorplan.py`` into the build's
``plan.json`` and ``plan.tcl``, from the slots in ``flow/floorplan.toml``.
The script finds each instance by the name of its slot and stops if a slot
matches no instance, or two, or if a macro has no slot.

The buffer banks stand at the west end, next to the literal pins and the
intake. The read select runs in two stages (``henc_buffer_select_stage``,
kept apart in synthesis): ``select_north`` adds the words of ``buf_bank1``
and ``buf_bank0`` in the north row's gap 1-2, and ``select_south`` adds those
of ``buf_bank2`` and ``buf_bank3`` in the south row's gap 1-2, where both
rows turn their banks' port 0 data edges. Up to release 1.3 it was a chain
of one stage a bank in the order 1, 2, 0, 3, four cells on the half-cycle
read towards the code tables. The histogram banks, the builder's
scratch and the table cache stand in the middle, beside the builder and the
scorer, and the code tables at the east end, beside the packer and the output
pins. The table cache stands in the north row because its edges carry the
most signals (70 and 34), and the south row's gaps 2-3 and 3-4 already take
the bus and test pins.

Each orientation is chosen from the LEF and the pins that the netlist uses.
A pin counts as used when its net reaches another pin and no tie cell drives
it. Turned, the macro's port 0 data edge (``din0``, ``dout0``, ``wmask0``,
``clk0``) and its port 1 data edge (``dout1``, ``clk1``) become its west and
east sides, and its two address edges face the centre strip and the die
edge. The side of the port 0 data edge is set for each slot in
``[data_side]``. Of the two turns that put it there, the script takes the
one that brings the used address pins (``addr``, ``csb``, ``web``) of the
slot's port to the centre strip. That port is 0, except for
``build_scratch``, which turns its port 1 address to the centre because the
builder's merge loop reads it on port 1, on the tightest path to any macro
pin after placement. The scratch's port 0 address then faces the south edge
strip.

The data sides follow two rules. The banks of column 1 face east and those
of column 2 face west, which brings the read data of all four banks to the
two gaps 1-2. All other macros face west, so that no other gap takes two
port 0 edges and the margins take only light edges. The code tables turn
their port 0 edges away from the east margin. With those edges in the
margin, the margin filled and the router took the tables' read data round
the south row (record r80).

The side pins of a turned macro are met4 shapes on a 0.68 um grid along the
side. With a row's lower edge at y = 0.15 + k x 0.68 um their centres lie on
the met3 tracks (offset 0.34 um, pitch 0.68 um), and the router reaches each
side pin straight along met3. The south row takes the first such place at or
above 4.0 um, 4.23 um (k = 6). The north row takes the last place that keeps
4.0 um above it, 1,370.88 - 4.0 - 479.78 = 887.10 um rounded down to
886.87 um (k = 1,304). The rows then lie 882.64 um apart, which is 16 pitches
of the met5 straps (see the supply grid).

``flow/floorplan.tcl`` places each macro at its planned place with
``place_macro -exact``, because the placer cannot snap a turned macro to the
tracks. ``flow/check_macros.tcl`` stops the floorplan stage on a macro that
is not fixed, is turned otherwise than the plan allows, leaves the die, lies
off the manufacturing grid or overlaps another.

Gaps and margins
----------------

.. figure:: images/henc_gap.png

   An 80 um stretch of the south row's gap between ``buf_bank2`` and
   ``buf_bank3`` in release 1.2.1, which the ECO did not touch, at 0.06 um a
   pixel, the stretch with the most
   kinds of pin cells, with its routes (met1 red, met2 green, met3 olive,
   met4 crimson): input drivers and their relays cyan, read buffers yellow,
   SRAM clock buffers magenta, SRAM port gates green, spare cells red
   (``make route-picture``).

The macros block met1 to met4, and the signals of their side pins run in
the gaps and margins. Along a gap, met2 (0.46 um pitch) and met4 (0.92 um pitch)
carry the wires. With 70% of their tracks usable, a gap offers
0.7 x (1 / 0.46 + 1 / 0.92) = 2.28 tracks per micron of width.

A gap's signals are the distinct nets on its two facing edges, where a net
that reaches both edges counts once. The 88 bus pins count with the south
row's gap 2-3 and the 20 test pins with its gap 3-4, because their wires run
up through those gaps. A margin would need at most 14.0 um and is given the
least width of 16 um. The 178.38 um left in each row is shared among the four
gaps in proportion to their signals. The north row's gaps ask for 150.3 um,
so each gets about 0.52 um a signal. The south row's ask for 185.3 um and get
0.96 of that, about 0.42 um a signal. The columns are then snapped to the
0.46 um site grid, which moves each width by up to 0.4 um and leaves the west
margins at 15.64 um. The two rows are sized separately, and their gaps do
not line up.

.. list-table:: Gaps of the north row (r80)
   :header-rows: 1

   * - gap
     - west edge
     - east edge
     - signals
     - width
   * - west margin
     - die edge
     - ``buf_bank1`` port 1 (``clk1``)
     - 1
     - 15.64 um
   * - 1-2
     - ``buf_bank1`` port 0 data
     - ``buf_bank0`` port 0 data
     - 99
     - 51.46 um
   * - 2-3
     - ``buf_bank0`` port 1 (``clk1``)
     - ``hist_bank0`` port 0 data
     - 42
     - 22.02 um
   * - 3-4
     - ``hist_bank0`` port 1 data
     - ``table_cache`` port 0 data
     - 103
     - 53.76 um
   * - 4-5
     - ``table_cache`` port 1 data
     - ``code_table0`` port 0 data
     - 99
     - 51.46 um
   * - east margin
     - ``code_table0`` port 1 data
     - die edge
     - 32
     - 16.04 um

.. list-table:: Gaps of the south row (r80)
   :header-rows: 1

   * - gap
     - west edge
     - east edge
     - signals
     - width
   * - west margin
     - die edge
     - ``buf_bank2`` port 1 (``clk1``)
     - 1
     - 15.64 um
   * - 1-2
     - ``buf_bank2`` port 0 data
     - ``buf_bank3`` port 0 data
     - 99
     - 41.80 um
   * - 2-3
     - ``buf_bank3`` port 1 (``clk1``)
     - ``hist_bank1`` port 0 data, and the bus pins below
     - 130 (42 + 88)
     - 54.68 um
   * - 3-4
     - ``hist_bank1`` port 1 data
     - ``build_scratch`` port 0 data, and the test pins below
     - 95 (75 + 20)
     - 40.42 um
   * - 4-5
     - ``build_scratch`` port 1 data
     - ``code_table1`` port 0 data
     - 99
     - 41.80 um
   * - east margin
     - ``code_table1`` port 1 data
     - die edge
     - 32
     - 16.04 um

The buffer banks' port 1 is tied off, its clock pin included, and their
outer edges carry no used pins. The 4.23 um edge strips take the few wires
of the other macros' outer edges: ``addr1[1]`` to ``addr1[3]`` and ``csb1`` of
the histogram banks, the table cache and the code tables, and the port 0
address of ``build_scratch``.

Keep-outs and regions
---------------------

Rows are laid where cells help the route, and deep in the gaps only for the
cells that serve the SRAM pins:

* A halo of 2 um round each macro has no rows, which keeps the pin edges
  free for pin access.
* The edge strips have no rows. They are too low for taps.
* Each gap is open to all cells within 40 um of its mouth at the centre
  strip (``gap_mouth_um``). The limit is snapped to the row grid, so the
  north row's gaps are open from 886.87 to 927.52 um and the south row's
  from 443.36 to 484.01 um.
* The two gaps 1-2, which lie between the port 0 data edges of two buffer
  banks, are closed to the logic right up to their mouths
  (``shared_gap_mouth_um = 0``).
* Beyond the open mouths, in the whole of both gaps 1-2 and in the margins,
  the rows form the exclusive region ``pin_cells``. Its members are the
  buffer beside each SRAM read data pin, the driver beside each SRAM input,
  the clock buffer and port gate of each SRAM clock pin, the port buffers
  and clock pin buffers whose pins lie there, and the taps.

Soft blockages over the gaps still let repair fill them with buffers and
logic. Cells deep in a gap then tied the pins on the two sides of a macro
together, and the router crossed the macros. With the gaps closed to the
logic they carry the pins' wires, and with free rows at its mouth the east
margin took output and queue buffers whose wires the router led round the
south row. Closing the margins as well cut the global route's overflow from
1,314 to 532 tracks and raised its worst setup slack from -0.13 to +0.21 ns
(record r80, estimate on SRAM paths). Without any rows there, though, the
read data pins deep in a gap drove up to 500 um of wire to the first cell,
far over their 27.6 fF, and the SRAM inputs were driven from the mouths. The
region gives those pins their cells and keeps the logic out (record r82).

A gap 1-2 takes about 128 nets of its two port 0 data edges through its
mouth, against about 95 usable vertical tracks, so its mouth has no room
for other wires. In the first layout of release 1.1 (record r96) the
placer put the bus slave's cells into the open 40 um of the south row's gap
1-2 and just above it, where they took 40% of the wire at the mouth. The
router then led read data of buffer banks 2 and 3 from the centre strip
round the west margin and the south edge and up the gap from below, up to
2,383 um of wire for about 270 um of distance, and six driver inputs on
``din04`` and ``din06`` of those banks saw up to 0.918 ns of slew at ss
against the sign-off's 0.75 ns. With both mouths closed, the electrical
check passes at every corner (record r98).

The presort of release 1.1 compares both keys of a new pair with every entry
of its ordered list in one cycle, so its wiring is denser than that of any
other unit. At the placer's density of 0.70 the list stood as close as any
other cells, and the overflow of the global route after placement gathered
in one column of the centre strip beside it: from x = 640 to 820 um on the
RTL of commit aaf6a77 (record r96), and from x = 860 to 1,000 um, among 564
repair buffers, on the frozen RTL (record r99). Synthesis therefore keeps
the presort apart, so that its 3,274 cells carry its name, and placement
pads each of them by four sites on either side, in place of the one site of
the other cells (``flow/place.tcl``). On the frozen RTL this took the
global route's overflow from 2,098 to 1,028 tracks, removed the column, and
raised the worst setup slack on global routes from -0.02 to +0.32 ns
(record r99, the padded run at 4 threads and the other at 8, estimates on
SRAM paths). ``make groute`` on the placed design of release run r100
gives 1,060 tracks at 8 threads, most of them deep in gap 1-2 of the south
row, where the buffer banks' pin cells now stand up to the mouth, against
760 tracks for release 1.0.1 (record r100). The detailed route of r100 ends
with no markers.

Two units have a region. The packer's fills the centre strip from its
east end and is sized for the packer's cells as global placement sees them.
In release run r100 the survey of the scan netlist gives the packer 6,798
cells and 81,502 um2, and the placer pads each cell by one site on either
side (``PLACE_PAD_SITES``), 2.50 um2 a cell or 17,011 um2 in all. The
98,513 um2 together, at a density of 0.68, need 144,872 um2, which over the
strip's 398.86 um between the halos gives a box 363.2 um wide (x from
1,834.66 to 2,197.88 um, y from 486.01 to 884.87 um). The density stays
under the placer's target of 0.70, so that the placer keeps that target in
the box. Release 1.0.1 had 6,874 cells and 83,080 um2 there, and a box
369.7 um wide (release run r94).
Release 1.0 sized the box from the bare 82,124 um2 at 0.72, the padded cells
filled 89% of it, and the placer raised its target there to 0.90.

The region is dissolved once global placement has placed the packer. The
placer keeps every cell that is not a member out of a unit's box, so the
repair and clock tree cells of the packer's own nets stood outside it: in
release 1.0 a leaf buffer of the tree drove eight accumulator registers
from 250 um away, and the worst clock pin saw 149 ps at the typical corner
(record r90). The builder has no region. Its box in the centre strip put the
engine's other units west of it, and their wires to the expander and the
packer crossed the box. At a density of 0.72 and of 0.6 alike the box only
concentrated the congestion (record r80).

From release 1.6 the control unit (``u_control``: the bus slave, the
register handshake and the statistics) has a region of its own, a square
on the strip's south edge centred over the bus pins (gap 2-3 of the south
row, x from 852.44 to 907.12 um), sized at the same density. Its read data
registers are pulled by their pins and by the registers that feed them, and
the unit by the sources of its statistics events all over the strip.
Without a region the placer put the unit's cells about 370 um west of the
bus pins on the first layout of release 1.6, and the 32 read data registers
spread over x = 541 to 862 um, beyond the reach of one spare cluster
(record r131). In release 1.5 they stood within x = 804 to 893 um. The
control unit's region is dissolved with the packer's once the spare
clusters and the patch ties stand.

A region needs the cells of its unit to carry the unit's name. Synthesis
therefore keeps the units apart and writes a flat netlist in which each cell
name begins with the path of its unit.

Global placement aims at a density of 0.70 (``PLACE_DENSITY``).

Pins
----

.. list-table:: Pin groups (r80)
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - span
   * - literal input
     - ``clk``, ``rst_n``, ``lit_*``
     - west, at the middle of the centre strip
     - met3
     - y 625.44 to 745.44 um
   * - compressed output
     - ``out_*``
     - east, at the middle of the centre strip
     - met3
     - y 625.44 to 745.44 um
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - south, under gap 2-3 of the south row
     - met2
     - x 852.44 to 907.12 um
   * - test
     - ``scan_*``, ``test_mode``
     - south, under gap 3-4 of the south row
     - met2
     - x 1,304.62 to 1,345.04 um

The literal and output spans are 120 um long, centred on the centre strip at
y = 685.44 um. The bus and test pins take the whole width of their gap, and
their wires run up the gap to the centre strip. Pins are placed at least one
track apart. The floorplan stage stops on a port that no group names.

Up to release 1.1.1 the router's pin placer spread each group over its span.
The chip top holds the abstract of release 1.1.1, so releases 1.2 and 1.3
keep their pins where that abstract has them.
``flow/abstract_reference.txt`` summarizes the abstract LEF of release run
r103 and is written by ``scripts/compare_abstracts.py``. The floorplan stage
reads the rectangle of each signal pin from it and places the pin exactly
there, on the same layer. The met5 supply shapes in the summary are left to
the supply grid. The stage stops on a port that has no rectangle or more
than one, and on a rectangle that names no port. Placed by side instead, the
pins of the new netlist moved by up to 25 um along their edges.

The met3 pins on the west and east edges are 0.8 um deep and 0.3 um wide,
and the met2 pins on the south edge 0.485 um deep and 0.14 um wide.
``make abstract-check`` compares the abstract LEF that ``make views`` writes
with the summary: the outline, every pin with its order along each edge and
its shapes, and the obstructions by layer. It reads the antenna statements
of the pins but does not compare them, and it fails on any difference and
on a statement that it cannot read.

Supply grid
-----------

``flow/pdn.tcl`` builds one grid for ``VDD`` and ``VSS``:

* met1 rails of 0.48 um along the rows
* met4 straps of 1.6 um at a 56 um pitch (offset 13.6 um) over the logic,
  stopped at the macro halos
* met5 straps of 1.6 um in pairs across the whole die, over the macros too,
  which are the block's supply pins
* met4 to met5 vias onto the met4 sides of each macro ring

A turned ring's met4 sides run east to west along the row, parallel to met5,
so a met5 strap only meets a ring side that it lies on. Each ring has two
pairs of met4 sides, an outer ``VSS`` and an inner ``VDD`` at its south and
at its north end. The met5 straps are therefore laid in pairs 3.4 um apart
(1.8 um of space), one ``VSS``-first set at an offset of 6.46 um and one
``VDD``-first set at 37.06 um, each at a pitch of 55.165 um. The pitch comes
from the rows' distance, 882.64 um, divided into the whole number of pitches
nearest the 56 um of the logic straps (16), and it lies on the 5 nm
manufacturing grid. The same straps then fall on the ring sides of both rows,
with one via row on each ring side, and between the rows they feed the
logic.

The stage stops on any supply pin without a net, and checks both nets for
unconnected shapes. The static drop is left to the sign-off.

Decoupling and fill
-------------------

After routing, and again after the ECO stage, every empty site is filled
(``fill_rows`` in ``flow/fill.tcl``). The decoupling cells go first, widest
first (``decap_12`` down to ``decap_3``), and plain fill (``fill_2``,
``fill_1``) takes only the last one or two sites of a gap, so every row
beside the clock tree, the SRAM clock buffers and the SRAM pin cells carries
decoupling capacitance. The taps stay as the floorplan placed them. The ties'
placement padding is dropped for the fill, since the placement check counts
a decoupling cell as a neighbour, where it does not count plain fill. The
placer treats a decoupling cell as an ordinary cell, so the ECO stage takes
them out with the plain fill before it repairs (``remove_decaps``).

``flow/region_report.tcl`` gives the row use of the pin cells' region, the
packer's box and the rest of the centre strip after the clock tree stage and
after the ECO stage, and the decoupling area in each
(``build/henc/5_cts_regions.tsv``, ``build/henc/6_eco_regions.tsv``). Row
use counts the logic and the taps against the rows. The figures below are
from release run r100.

.. list-table:: Row use and decoupling by area (release run r100)
   :header-rows: 1

   * - area
     - rows um2
     - use after the clock tree
     - use after the ECO stage
     - decoupling um2
     - plain fill um2
   * - pin cells' region
     - 168,909
     - 10.3%
     - 10.3%
     - 147,406
     - 4,138
   * - packer's box
     - 143,897
     - 73.2%
     - 73.3%
     - 33,715
     - 4,762
   * - rest of the centre strip
     - 728,517
     - 60.5%
     - 60.6%
     - 264,197
     - 22,350

Release 1.0.1 used 69.3% of the rest of the centre strip after the ECO stage
and left 197,715 um2 of it to decoupling (run r93). The smaller netlist of
release 1.1 leaves more room there.

The packer's box holds more than its own cells once the region is
dissolved (Keep-outs and regions), because the clock tree, repair and ECO
cells of its nets now stand among them.

Clocks
------

``clk`` enters on the west edge among the literal pins, at the middle of the
centre strip, and ``hclk`` on the south edge among the bus pins. The RTL's
clock gates (``sky130_fd_sc_hd__sdlclkp``) are kept as instantiated, and
synthesis infers no more, since an inferred gate would lack the scan enable.
The gates are of two kinds. The gates of the register groups open in shift
through their scan enable. From release 1.2 on, each used SRAM port is
clocked through a gate of the SRAM wrapper that opens only in the cycles
that access the port (Further-HENC specification, SRAM port clocks). These
16 port gates stay shut in shift. The four ``clk1`` pins of the buffer banks
are tied low in the RTL and take no clock.

The clock tree stage (``flow/cts.tcl``) takes these steps:

1. It fixes the cells beside the SRAM pins where placement put them, so
   that later legalizing does not pull them towards their loads, and it
   takes the 16 SRAM port gates off the clock. A macro clock pin that is
   driven by anything other than a port gate or the low output of a tie
   cell stops the stage.
2. It cuts the registers behind each register group's gate into clusters
   of at most 8 within a span of 60 um (``CTS_GATE_SINKS``,
   ``CTS_GATE_SPAN``), gives each cluster a copy of the gate placed among
   its registers, and sizes every such gate to ``sdlclkp_4``. One gate then
   drives its cluster on one net (record r77). From release 1.3 on, each
   cluster starts from the westmost register left and takes the register
   that widens its box least, which leaves 1,087 copies where halving the
   group left 1,510 (record r114).
3. It builds the trees of ``clk`` and ``hclk`` down to the gates and the
   ungated registers only, with ``clkbuf_16`` at the root and every level
   above the leaves (``CTS_TRUNK_CELL``) and ``clkbuf_4``, ``clkbuf_8`` or
   ``clkbuf_16`` at the leaves. The slew at the registers is held to
   0.18 ns at the slow corner, a leaf buffer drives at most 10 sinks within
   60 um (``CTS_LEAF_SINKS``, ``CTS_LEAF_SPAN``), and two cells of a tree
   stand at most 450 um apart (``CTS_BUFFER_DISTANCE``), within a skew
   bound of 0.4 ns.
4. It splits every tree net and every gate copy whose loads see more than
   0.18 ns at the slow corner (``CTS_MAX_SLEW``).
5. It puts each SRAM port gate beside a clock buffer of its own at the
   macro's clock pin, and feeds the gate through a relay and a drive buffer
   from the net above the nearest leaf buffer of the registers, with two
   repeaters on the way to a gate more than 400 um from the relay.
6. It puts a ``clkbuf_16`` beside each clock pin, in front of the tree.
7. It reads the constraints again, because the port budgets follow the mean
   arrival at the registers, repairs slew and load on the new nets, and
   repairs setup at the slow corner and hold at the fast one.
8. It chooses the feed and the cells of each port gate's chain by arrival
   (``tune_sram_clocks`` in ``flow/sram_clock.tcl``), repairs hold again,
   splits the tree nets that the relays slowed, and chooses once more on the
   registers' final arrivals.

Tree
~~~~

The clock enters at the west edge, and the farthest registers stand
2,200 um east of it. At 300 um between two cells of a tree, release 1.2's
builder took four levels to reach the middle of the strip and eleven in
all, 4.26 ns of insertion delay at the slow corner. A bound of 450 um with
a ``clkbuf_16`` at every level above the leaves takes nine levels, and the
leaf bound of 10 sinks keeps each leaf within what a ``clkbuf_16`` drives
(record r114). Without a bound the root and trunk wires reached 182 ps at
the typical corner on release 1.2's placement, and with a bound of 150 um
the trees grew to 18 levels and 6 ns of insertion delay at the slow corner.

The tree builder holds only the registers to its slew limit. Inside the
trees the inputs of the clock gates saw up to 166 ps at the typical corner
in release 1.1.1 and up to 190 ps on the first tree of release 1.2. After
the tree is built, each tree buffer whose loads see more than 0.18 ns at
the slow corner on the placement estimates takes a copy beside it, fed from the
same net, and the copy takes the loads of one half of their box. From
release 1.3 on a gate copy whose registers see more than 0.18 ns is split
the same way, since a copy of eight registers drove them at 140 ps at the
typical corner on the first layout of release 1.3, over the clock pins'
margin of 135 ps. A buffer or gate with one load takes the strongest cell
instead of a copy, which would have left it driving nothing (24 such
buffers in release 1.2, record r113). A copy adds a
load to the net above, so the passes repeat until no buffer is over the
limit (at most four passes after the tree and two after the tune). Relays on
the long trunk wires were tried in place of the bound, but they stood on
some branches only and spread the arrivals to 1.07 ns of skew at the slow
corner against 0.38 ns, so they are not used. At 0.2 ns, eight leaf buffer
inputs came out at 151.5 to 151.8 ps at the typical corner on the
sign-off's extraction (record r105).

Clock wire rule
~~~~~~~~~~~~~~~

The clock tree stage gives the nets nearest the roots of the trees a
non-default rule (``CTS_NDR_0`` in the DEF), which holds their wires wider
apart from other wires than the layer's own spacing:

.. list-table::
   :header-rows: 1

   * - layer
     - met1
     - met2
     - met3
     - met4
   * - rule spacing (um)
     - 0.40
     - 0.64
     - 0.705
     - 1.24

The router and the sign-off hold these nets to the layer's own spacing
alone, so ``make rule-spacing`` (``scripts/rule_spacing.py``) measures the
rule on the final DEF. For each wire of a rule net it takes every wire and
via shape of every other net on the same layer and reports each pair closer
than the rule's spacing on that layer, as the Euclidean distance between the
two rectangles. It prints the nearest shape on each layer and the worst
pairs, writes every pair to ``7_rule_spacing.tsv`` in ``CHECK_BUILD``, and
fails on any pair. It takes about 6 s on release 1.2's layout.

Three kinds of shape are left out, and you should know them when you read
a pass:

* the supply nets' special wiring (rails, straps, via stacks and their
  fill patches), which carries no signal. A special net other than supply
  stops the check.
* the tapered wires of a rule net, which the router draws at the layer's own
  width where the net meets a pin, and the rule net's own vias and patches.
  The rule names no vias, so its nets take the default ones. Every shape of
  the other nets is still measured against every rule wire.
* the pins and obstructions inside the cells and the SRAM macros.

On release 1.2's layout nine nets carry the rule, and two of them
(``clknet_1_0_0_clk`` and ``clknet_2_0_0_clk``) have no wires. The check
measured 73 rule wires, left out 24 tapered ones, and found no pair under
the rule's spacing:

.. list-table:: Clock wire rule on release 1.2's layout
   :header-rows: 1

   * - layer
     - rule wires
     - pairs under the rule
     - nearest shape (um)
   * - met1
     - 5
     - 0
     - 0.480
   * - met2
     - 16
     - 0
     - 0.710
   * - met3
     - 31
     - 0
     - 0.755
   * - met4
     - 21
     - 0
     - 1.315

SRAM port gates
~~~~~~~~~~~~~~~

The SRAM clock pins need the registers' edge, because the buffer and
code-table reads are half-cycle paths (Further-HENC specification, Packer
path). The tree builder would clock the port gates on a separate tree about
2 ns ahead of the flops, so they are kept off the clock while the tree is
built and are fed afterwards as leaves of the ``clk`` tree.

Each port gate drives its macro's clock pin through a clock buffer, the pin
cell, which stands 3 um out from the pin's edge in the pin cells' region.
The gate stands beside the pin cell, so that the pin's edge stays short
whatever the length of the wire to the tree. The gate takes its clock
through two cells beside the driver of its feed: a relay, which sets the
time, and a ``clkbuf_16``, which drives the long wire to the gate. The tree
net then sees one input more and a few microns of wire. Hung straight on
leaf nets, the gates near the tree arrived 20 to 40 ps after the latest
register at the slow corner. A gate more than 400 um from its relay, as the
far read ports of the histogram banks, the cache, the scratch and the code
tables are, takes three repeaters (``clkbuf_16``) spread evenly along the
way that its wire runs, first along the strip and then down the gap or
margin. With one buffer driving the whole wire the code tables' far gates
saw 185 ps at the typical corner, and 153 to 165 ps with one repeater
(record r105). On the 90 MHz layouts the tune took the code tables' read
ports to feeds near the root, about 2,100 um from their gates, and two
repeaters 710 um apart saw 167 to 171 ps at their inputs. Three repeaters
bring that under 150 ps (record r118). A rule of twice the width and
spacing on the relays' wires had taken only 4 ps off the two-repeater
chain, and the router left 8 spacings on met2 under it, so it was dropped.
The gate, its pin cell, its relay, drive buffer and repeaters are kept from
later repair, which shrank a relay behind a 506 um wire to a ``clkbuf_4`` in
release 1.1.

The tune chooses, for each port gate, the feed, the relay and the sizes of
the gate and its pin cell:

.. list-table:: Choices of the tune
   :header-rows: 1

   * - choice
     - candidates
   * - feed
     - the present feed, the output of the nearest tree buffer on it, and up
       to three nets above it
   * - relay
     - ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``, and the clock delay
       buffers ``clkdlybuf4s15_2`` and ``clkdlybuf4s25_2``
   * - gate and pin cell
     - ``sdlclkp_1`` with ``clkbuf_1``, ``sdlclkp_1`` with ``clkbuf_2``,
       ``sdlclkp_2`` with ``clkbuf_4``, ``sdlclkp_4`` with ``clkbuf_8``

For each feed the relay and the drive buffer are moved beside the feed's
driver, and the repeaters along the way to the gate. The tune reads the
arrival at the SRAM pin at both corners and keeps the choice that leaves it
nearest the registers' range of arrivals, narrowed by 0.05 ns at each end
against later repair (``CTS_SRAM_GUARD``), and then nearest the registers'
mean. The buffer banks' port 0 clocks aim at the early end of the range and
the code tables' clocks at the late end instead, since the read from a
buffer bank after the falling edge reaches the code tables' address by the
next rising edge, the tightest path at 90 MHz (design review row R13-1). A slew over 0.17
ns at the SRAM pin at the slow corner counts a tenth as much as time outside
the range. A slew over 0.17 ns at the gate's clock input or a repeater's, or
over 0.24 ns at any load of the feed, counts in full, since a far pin's wire
slowed the leaf buffers on its feed (record r84). A net one level up the
tree comes about 0.45 ns earlier, more than the sizes of the gate and pin
cell move the pin, and the delay buffers fill the step between two nets. On
the placement of release 1.2 the far read port of ``code_table1``, 726 um
from the tree, arrived 48 ps after the latest register from one net and 0.13
ns before the earliest from the next. An SRAM clocked earlier launches its
read data earlier, which is why hold is repaired once more after the choice.

A port gate samples its enable when the clock reaches the gate, before it
reaches the macro's pin, so the check at the gate's enable is tighter than
that of the chip select at the macro. ``make sram-pins`` lists its slack
(SRAM inputs).

Clock pins
~~~~~~~~~~

In release 1.1.1 the tree's root buffer of ``hclk`` stood 479 um from its
pin, and the net to it, with an antenna diode, reached 0.433 ns at the slow
corner and 262 ps at the typical one, the worst pin inside the trees
(release run r103). From release 1.2 on, a ``clkbuf_16`` stands beside each
clock pin in front of the tree whenever the port would drive a cell more
than 20 um away. The port then drives a few microns of wire, and the buffer
drives the long one. Where the pin lies under the pin cells' region, as
``hclk`` does under gap 2-3 of the south row, the buffer joins the region,
so that legalizing leaves it beside the pin.

Slew margins
~~~~~~~~~~~~

The sign-off allows 150 ps at the clock pins at the typical corner, and the
layout keeps its own margin of 135 ps there. Over the clock pins of run r92
the slow corner's slew was 1.70 times the typical corner's (median, 1.84 at
most), so 135 ps at tt stands for about 230 ps at ss, or 248 ps at the
largest ratio. The tree builder aims at four fifths of its limit on its own
wire estimate, and its limit of 0.18 ns gave 201 ps at ss and 119 ps at tt on
the sign-off's extraction in release run r100 (179 and 106 ps in release
1.0.1, run r93). Release 1.0 built the tree to 0.2 ns with no bound on the
span, and the packer's region kept the tree's cells out of the packer's box,
so a leaf buffer drove eight registers from 250 um away and the worst clock
pin saw 149 ps at tt (record r90).

Every other pin of the trees, the roots, relays, drive buffers, port gates
and clock pin buffers included, is held to 150 ps at the typical corner. Up
to release 1.1.1 those pins were reported but not held to a limit. The
worst of them was 0.446 ns at ss in release run r100, at the clock buffer of
buffer bank 0's idle port 1, and 0.433 ns at ss at the root of ``hclk`` in
release run r103. The clock ports themselves are not judged, because their
transition is set by the driver that the constraints assume outside the
block.

``make clock-tree`` reads the final layout on the sign-off's extracted wires
of each corner, each corner in a timer session of its own that is set up as
the sign-off sets up a corner. It writes the arrival at each sink at ss and ff
(``build/henc/7_signoff_clocks.txt``) and the slew at every pin of the trees
(the ports, buffers, relays, gates and clock pins) at ss, tt and ff
(``build/henc/7_clock_slew.tsv``). It fails when a clock pin is over 135 ps
or any other pin of the trees is over 150 ps at tt. Antenna diodes on the
clock nets are left out, and the ports are listed without a verdict. In the
release run of release 1.2 (r106) the worst pin inside the trees sees 141.0
ps at tt, at the trunk of ``clk``, and the worst clock pin 111.5 ps.

``scripts/clock_tree_report.py`` reads the arrival at each sink at both
corners. It fails when a register has none or when an SRAM clock pin in use
lies outside the registers' arrivals. The four ``clk1`` pins of the buffer
banks take no clock and are listed but not judged.

On the sign-off's extracted wires of release run r100 (``make clock-tree``)
``clk`` arrives at its registers between 3.321 and 3.637 ns at ss (mean
3.463 ns, skew 0.316 ns) and between 1.196 and 1.298 ns at ff, and at the
SRAM clock pins in use between 3.378 and 3.630 ns and between 1.228 and
1.293 ns (estimates). The figures of the release layout are in the
Further-HENC integration notes (Clocks).

Release 1.1.1 held the buffer banks' ``clk1`` pins low by a metal-only ECO
on the routed database of release 1.1, whose scripts stay in commit 91c0316.
Release 1.2 holds them low in the RTL, so no tree reaches them.

Half-cycle read margin
~~~~~~~~~~~~~~~~~~~~~~

At 90 MHz the read from a buffer bank, launched after the falling edge, must
reach the code tables' address pins by the next rising edge, 5.556 ns
later, and it is the grade's worst setup path. In release run r119 it meets
by +0.258 ns from ``buf_bank0`` to ``code_table1``'s port 1 address. That
margin comes from the routed repair, which aims at 0.25 ns on the router's
timer: layouts that differed only in the tree's choices gave +0.005 to
+0.041 ns before the repair aimed so high (record r118). The tree works
against it. ``buf_bank0``'s port 0 clock arrives at 3.623 ns at ss and
``code_table1``'s port 1 clock at 3.331 ns, the launch 0.29 ns after the
capture, although the tune aims the buffer banks early and the code tables
late within the registers' range of 3.226 to 3.677 ns (Clocks).

The read bus also crosses the spare cluster ``bus1``. One of its segments
(``net47385``, after the ``inv_12`` that drives the bus east) lay over the
outputs of two ``bus1`` spares that release 1.4.1 uses, so the ECO routed
it again, 38 fF longer, and the read lost 31 ps (+0.227 ns in the ECO
layout, record r123).

In release 1.5 (release run r128) the read meets by +0.113 ns from
``buf_bank1`` to ``code_table1``. The routed repair's aim of 0.25 ns no
longer reaches it, because on this layout the router's timer reads the
path about 0.35 ns better than the sign-off (+0.48 ns from ``buf_bank1``
to ``code_table0``, record r127). In release 1.6 (release run r133) it
meets by +0.277 ns from ``buf_bank1`` to ``code_table0``, and the literal
port is the grade's worst path at +0.206 ns. Releases 1.5 and 1.6 take none
of the changes below.

A later layout release would make the margin come from the floorplan and
the tree:

* Give the far relays of the buffer banks' port 0 clocks and of the code
  tables' port 1 clocks targets of their own at the clock tree stage, the
  buffer banks at least 0.2 ns before the code tables, and judge them by the
  half-cycle read's slack rather than by the registers' range alone.
* Keep the read bus out of the spare clusters (a routing blockage on met1
  over each spare's output, or the clusters placed off the bus's corridor),
  so that a metal-only change does not route the bus again.
* Repair to the 0.05 ns margin of earlier releases, so that the slack shows
  what the floorplan and the tree give.

Reset distribution
------------------

The core reset ``rst_n`` and the bus reset ``hresetn`` are asserted
asynchronously and released through two reset synchronizers (Further-HENC
specification, Clocks, resets and test). The output mux of each synchronizer
drives one reset net, which carries the synchronized reset in functional
mode and the pin's reset in shift mode. The placement stage builds a planned
tree on each of these nets before repair (``build_reset_tree``), and every
buffer and net of the tree is marked do not touch, so that later repair
leaves it as built. The nets from the reset pins to the synchronizers and
muxes are left to repair.

.. list-table:: Reset nets (record r100)
   :header-rows: 1

   * - synchronizer
     - clock
     - loads
     - reset pins
     - other loads
   * - ``u_core_reset``
     - ``clk``
     - 1,487
     - 1,485
     - the gate that joins the core reset with the bus reset for the core
       end of the register handshake, and the first stage of the core
       reset's synchronizer into ``hclk``
   * - ``u_control.u_bus_reset``
     - ``hclk``
     - 41
     - 41
     -
   * - ``u_control.u_bus_reset_core``
     - ``clk``
     - 1
     - 0
     - the same gate, whose output resets three flops of the handshake on a
       net of its own

From release 1.5 there is no ``u_control.u_bus_reset_core`` and no gate
that joins the two resets. The bus reset reaches nothing in ``clk``, and the
core end of the register handshake is cleared in step with ``clk`` by a
plain synchronizer of ``rst_n`` (Further-HENC specification, Resets of the
register handshake). From release 1.6 the bus reset's level also gates the
bus slave's address decode and write launch, and these gates must see the
reset's fall no later than any flop that it clears. The build therefore
sets aside every load of a reset net that is not a flop and hangs it on the
root buffer, ahead of the trunk and the levels. ``make reset-trees``
measures the fall at those gates and at the tree's reset pins at ss and ff
and fails when a gate is reached after the earliest reset pin, and ``make
reset-hold-refusal`` shows it failing on a copy of the placed design whose
gates hang on a last-level buffer. In release run r133 the core reset's
tree has 1,486 loads, 1,485 of them reset pins, in 245 cells at depth 9,
and the bus reset's tree 35 reset pins in 6 cells at depth 3, with 2 gate
pins on its root that the fall reaches 0.502 ns before the first reset pin
at ss and 0.181 ns at ff (with the SDC's derates).

Synthesis drives the core reset's loads through inverter pairs. In record
r100 all 1,487 loads hang behind one pair and 1,030 of them behind a
second pair after it. The procedure takes these off first and moves their
loads onto the reset net, so that the tree sees every load. It stops on a
load behind an odd number of inverters.

Structure
~~~~~~~~~

The tree is built from the loads up. Each level groups the nodes below it
by place and puts a buffer at the centre of each group. A set of nodes is
halved at its median node along the longer side of its box until each part
holds no more than the level's fanout within the level's reach (width plus
height of the box). At the leaves only the parts that do not fit yet are
halved, because the reset pins are spread unevenly and one sparse part would
otherwise split every leaf group with it. Every level above the leaves
halves all of its parts in the same round, so it makes a power of two groups
whose counts differ by at most one. The last level repeats until one node
is left, the top of the tree, and its pairs never leave a node over.

A root buffer beside the synchronizer's mux drives a trunk to the top.
Relays at equal steps on the straight line between the two cut the trunk
into wires of at most 600 um, and the mux itself drives a few microns only.
This matters on the bus side, whose muxes are ``mux2_1`` cells with 1.4 ns
of slew at 0.1 pF at ss. When a wire from the top to one of its nodes is
longer than 300 um, half that limit, every wire of the top gets a relay at
its midpoint.

Every flop therefore lies behind the root, each relay of the trunk, the
top, one relay of the top where it has them, and one buffer of each level
below the top. The depth is the same for every flop of a tree, and no buffer
stands on some branches only. The trunk and the top are shared by all
loads, so they add the same delay to each. In release 1.1 a relay went on
every wire longer than 600 um after the levels were built. Only the branches
to the far half of the strip had such wires, so the loads of the east half
sat two buffers deeper than those of the west half (depth 7 and 9) and the
core reset's arrivals spread over 1.903 ns at ss on the final layout
(record r100).

The build stops with an error when the last level joins no nodes and when
a wire of the finished tree, from a buffer to one of its loads, is longer
than 600 um. The levels of the next section are chosen so that neither
happens on this die.

Each buffer and relay takes the smallest of ``buf_4``, ``buf_8``, ``buf_12``
and ``buf_16`` that keeps the slew at its loads within 0.3 ns at ss on
placement estimates. The buffers are sized from the root down, each while
the buffers below it still have the largest cell, so that a buffer's load
can only fall after it is sized. The stage's detailed placement legalizes
them with the other cells. The stage log lists each level, the trunk, the
top's relays and every buffer that misses the target with the largest cell.

Fanout and levels
~~~~~~~~~~~~~~~~~

The arrivals of a tree's loads must lie within 0.8 ns of each other at ss
on the final layout. The trunk and the top add nothing to that spread. It
grows in the levels below the top, where the buffers of one level drive
different loads and so take different delays. At ss a buffer takes about
0.24 to 0.30 ns into a light load of 10 fF, 0.42 to 0.46 ns into the load
that brings its output slew to 0.3 ns, and 0.51 to 0.55 ns into the load for
0.4 ns. The slew target is therefore 0.3 ns, which narrows the range of one
level's delays by about 30% against 0.4 ns. It also leaves more room
under the layout's 0.65 ns and the sign-off's 0.75 ns for the routed wires,
which the slow corner's maximum RC rules put above the estimates. On one
placement of release 1.2, the same tree sized for 0.4 ns spread its
arrivals over 0.646 ns at ss on estimates, and sized for 0.3 ns over
0.383 ns, with 29 ``buf_4`` cells grown to ``buf_8`` or ``buf_12`` (record
r105).

The fanout and reach of each level follow from the load that a buffer
drives within the target. The figures used are a reset pin of 3.3 fF,
0.18 fF/um of wire (the mean of met2 and met3, which carry the estimates)
and these loads at 0.3 ns of output slew with a 0.25 ns input edge at ss:

.. list-table:: Buffer loads at 0.3 ns of slew at ss_100C_1v60
   :header-rows: 1

   * - cell
     - input
     - load
     - delay
   * - ``buf_4``
     - 2.4 fF
     - 0.066 pF
     - 0.46 ns
   * - ``buf_8``
     - 6.9 fF
     - 0.116 pF
     - 0.42 ns
   * - ``buf_12``
     - 9.0 fF
     - 0.163 pF
     - 0.43 ns
   * - ``buf_16``
     - 13.3 fF
     - 0.183 pF
     - 0.43 ns

The wire of a group is taken as about twice its reach for many loads spread
over a box, and about the reach for two or four.

.. list-table:: Levels of a reset tree
   :header-rows: 1

   * - level
     - fanout
     - reach
     - load at full fanout and reach
     - cell
   * - 1 (leaves)
     - 16 reset pins
     - 200 um
     - 53 fF of pins and 400 um of wire (70 fF), 123 fF
     - ``buf_12``
   * - 2
     - 8 buffers
     - 400 um
     - 72 fF of ``buf_12`` inputs and 600 um (106 fF), 178 fF
     - ``buf_16``
   * - 3
     - 4 buffers
     - 800 um
     - 53 fF of ``buf_16`` inputs and 800 um (141 fF), 194 fF
     - ``buf_16``, a little over
   * - 4 and above
     - 2 buffers
     - 1,400 um
     - 27 fF of ``buf_16`` inputs and 1,400 um (246 fF), 273 fF
     - over ``buf_16``, relays at the top

Most groups hold fewer loads than the fanout and lie closer together than
the reach (the core reset's leaves average 10 pins), so most buffers take a
smaller cell than the table gives.

The core reset's loads fill the centre strip, 402.86 um high, over its
whole width, from x = 4.6 to 2,163.8 um. The first three levels gather them
into groups no larger than the strip's height. In the layout of release 1.2
the core tree has 145 leaves, 32 nodes at level 2 and 8 at level 3, each of
the last about an eighth of the strip. The pairs above join eighths,
quarters and halves of the strip, whose centres lie roughly 270, 540 and
1,080 um apart, and a pair's buffer stands halfway between them. The reach
of 1,400 um joins the two halves with room for a less even spread of loads
along the strip. The top then drives two wires of up to 560 um, over what a
``buf_16`` holds to the target, so each takes a relay halfway. The mux
stands near the west end of the strip, 756 um from the top, so the trunk
has one relay halfway. The longest wire of the tree is 373 um.

.. list-table:: Trees as built (release run r106)
   :header-rows: 1

   * - synchronizer
     - nodes by level, leaves first
     - depth
     - buffers
   * - ``u_core_reset``
     - 1,487 loads, 145, 32, 8, 4, 2, top, 2 relays of the top, a trunk
       of one relay, root
     - 9
     - 196 (133 ``buf_4``, 52 ``buf_8``, 11 ``buf_12``)
   * - ``u_control.u_bus_reset``
     - 41 loads, 7, top, root
     - 3
     - 8
   * - ``u_control.u_bus_reset_core``
     - 1 load, root
     - 1
     - 1 ``buf_4``

The bus trees keep the structure of release 1.1's build on the same
placement. Their tops lie within 60 um of their nodes and get no relays.

Results
~~~~~~~

``make reset-trees`` reads the final layout with the parasitics of its
sign-off at ss and at ff, each corner in a timer session of its own that is
set up as the sign-off sets up a corner. It measures each tree from the
output of its synchronizer's mux to every load, on the rising edge of the
reset net (the release) and without the constraints' on-chip variation,
and gives the worst recovery and removal slack through the mux with the
constraints' derates. These slacks are the router's, and the sign-off's
are the ones that are judged (record r112). The report writes a summary and
the delay of every load to the build folder, and it fails when a
synchronizer, its mux, a load, the parasitics or an arrival is missing.
With ``WIRES=placement`` the same report reads a placed database instead,
on the placement stage's wire estimates with ideal clocks.

.. list-table:: Core reset tree on the final layout, extracted wires (release run r106)
   :header-rows: 1

   * - release
     - corner
     - depth
     - cells
     - insertion delay (min, mean, max)
     - spread
     - worst slew
   * - 1.1.1 (r103)
     - ss_100C_1v60
     - 7 to 9
     - 209
     - 2.173, 3.075, 4.074 ns
     - 1.901 ns
     - 0.410 ns
   * - 1.1.1 (r103)
     - ff_n40C_1v95
     - 7 to 9
     - 209
     - 0.750, 1.030, 1.344 ns
     - 0.594 ns
     - 0.180 ns
   * - 1.2 (r106)
     - ss_100C_1v60
     - 9
     - 196
     - 2.944, 3.195, 3.418 ns
     - 0.473 ns
     - 0.330 ns
   * - 1.2 (r106)
     - ff_n40C_1v95
     - 9
     - 196
     - 0.988, 1.093, 1.169 ns
     - 0.181 ns
     - 0.150 ns

On one placement of release 1.2, the placement estimates gave the planned
tree a spread of 0.383 ns at ss against 1.578 ns for release 1.1's tree on
the same global placement, and 0.646 ns with a slew target of 0.4 ns
(record r105). The estimates understate the final layout at ss, by about
12% on release 1.1's tree. The table's figures come from the report's own
extraction, which release run r106 still used. On the parasitics of the
sign-off the core tree of release 1.2 spans 2.849 to 3.314 ns at ss (spread
0.465 ns) and 0.977 to 1.158 ns at ff (record r112).

The deeper tree delays every load. The earliest core reset pins see the
release later than with release 1.1's tree, which is what the removal checks
gain, and the latest earlier, which is what the recovery checks gain.
Release 1.0 reached the same loads through 1 to 15 cells, 0.38 to 5.40 ns
after the mux at ss (record r89).

SRAM inputs
-----------

The SRAM's Liberty tables stop at an input slew of 0.04 ns, and its address
and mask pins ask for that limit, which no cell meets at the slow corner. The
layout's Liberty copy therefore holds every SRAM data input to 0.3 ns
(``SRAM_INPUT_SLEW`` in the Makefile) in place of 0.04 ns, so that the
tables are read as little past their end as a nearby driver allows
(record r78).

The placement stage puts a ``buf_4`` beside every used SRAM input (482 of
them, the clock pins and the tied pins aside) and keeps it from later
repair. The driver stands 3 um out from the pin's nearest macro edge that
has a row beyond it, and joins the region that holds its place
(``pin_cells`` in a gap or margin), so that the legalizer leaves it there. A
pin on a rowless die-edge strip therefore gets its driver in the gap or
margin beside the macro's corner; placed beyond the strip, the code tables'
port 1 chip selects had their drivers legalized 780 um away (0.41 ns at ss,
run r86). A driver that legalizing still leaves over 100 um from its pin
becomes a ``buf_16``. A driver more than 150 um deep in a gap is fed through
a ``buf_8`` relay in the region's row nearest the centre strip (265 of them
in release run r100, against 239 in release 1.0.1, run r93). The depth is
counted from the region's edge, which in the gaps 1-2 now lies at the centre
strip, 40 um further out than before. Repair cannot put its buffers in the
pin cells' region, and one repair buffer that legalizing had put at the next
gap's mouth left 1,170 um of wire and 0.98 ns at ss on a driver's input
(record r90).

Repair leaves the drivers and their relays alone on the routed design too,
so the routed ECO stage (``flow/eco.tcl``) gives a ``buf_16`` to any of them
whose loads see more than 0.65 ns on the slow corner's extracted wires, and
repairs once more on those wires. In the first routed layout of release 1.2
the relay of ``buf_bank3``'s ``din0[12]`` driver drove 0.226 pF of wire that
the router had led round the crowded gap, 0.77 ns at ss against the
sign-off's 0.75 ns (record r105).

Each read data pin in use (408) hangs on a ``buf_8`` beside it in the same
way. The placement stage legalizes the read buffers right after it places
them, while the gaps hold little else, and fixes them there. Left to the
legalizing after repair on the first 90 MHz layout, one stood 90 um from
its pin and loaded it with 30.4 fF (record r117). The clock tree stage fixes
the drivers and relays in place. In release 1.0 the read buffers were left movable, and legalizing
pulled them up to 100 um away towards their loads, so the worst read pin
carried 26.3 fF of its 27.6 fF, of which 23.8 fF was wire and 2.5 fF the
``buf_4``'s input. Held beside its pin, a ``buf_8`` (6.9 fF) leaves the
worst read pin at 9.24 fF in release run r100 (9.1 fF in run r93), and the
worst SRAM input sees 0.150 ns at ss. The layout keeps its own margin of
24.8 fF on every read pin.

The input ports get a ``buf_1`` and the output ports a ``buf_4``. A
``buf_1`` at a scan output gave 0.7503 ns at ss against the 0.75 ns limit
(record r90). The port buffers are moved to their pins and kept there, and
those left over 100 um away become ``buf_16``. A port buffer left where
placement put it leaves a long wire on the port net, which no repair sees.

``make sram-pins`` reads the slew at each used SRAM input at the slow and
fast corners and the load on each read data pin at the slow corner, on the
sign-off's extracted wires. It writes them to
``build/henc/7_sram_inputs.tsv`` and ``build/henc/7_sram_read_pins.tsv``, and
fails on any input over ``SRAM_INPUT_SLEW`` or any read pin over 24.8 fF
(``READ_PIN_LOAD``). It also lists the setup and hold slack at the enable
of each SRAM port gate at ss and at ff in the functional mode
(``build/henc/7_sram_gates.tsv``), and fails when a used SRAM clock pin is
not behind a port gate or a slack cannot be read. Each corner is timed in a
session of its own, set up as the sign-off sets up a corner, and the
sign-off's slack at the enables is the one that is judged. The router's
timer gives it within 4 ps on release 1.2 (record r112). The report needs
the parasitics of a sign-off run of the final layout.

Scan
----

After the floorplan, every flop is replaced by its scan twin of the same
drive (``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp`` and so on), with its
scan enable on ``scan_en``. After global placement the flops are sorted by
the clock that reaches their clock pin through buffers and clock gates, then
ordered in bands of 40 um, west to east and back, and cut into eight chains
of equal length on ``clk`` and one on ``hclk`` (Further-HENC specification,
Clocks, resets and test). No chain mixes the clocks, and a chain that would
end on a synchronizer's first stage ends one flop earlier.
The 9,178 ``clk`` flops of release 1.1 give six chains of 1,147 and two of
1,148 (release run r100), and the ``hclk`` chain holds 51. Release 1.0.1 had
10,756 ``clk`` flops in chains of 1,344 and 1,345 (run r94).

Spare cells
-----------

Release 1.3 carries clusters of spare cells, so that a later functional
change can be made in metal alone. Every spare cell and every tie cell that
holds its inputs has a name that begins with ``spare_``, and the project's
checks find them by that prefix. The cells come in sets. A set holds twelve
gates and the tie cell that holds all their inputs low:

.. list-table:: One spare set
   :header-rows: 1

   * - cell
     - count
     - inputs held low
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
     - ``A``, ``B``
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - ``A``, ``B``
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - ``A``
   * - ``sky130_fd_sc_hd__mux2_2``
     - 3
     - ``A0``, ``A1``, ``S``
   * - ``sky130_fd_sc_hd__a21oi_2`` (AND-OR)
     - 1
     - ``A1``, ``A2``, ``B1``
   * - ``sky130_fd_sc_hd__o21ai_2`` (OR-AND)
     - 1
     - ``A1``, ``A2``, ``B1``
   * - ``sky130_fd_sc_hd__buf_2``
     - 1
     - ``A``
   * - ``sky130_fd_sc_hd__conb_1``, the set's tie
     - 1
     - none, its ``LO`` drives the 26 inputs above and ``HI`` is open

Each cluster holds two more cells, whose inputs hang on the tie of its first
set:

.. list-table:: Cells of a cluster beside its sets
   :header-rows: 1

   * - cell
     - count
     - inputs held low
   * - ``sky130_fd_sc_hd__sdfxtp_1``, the scan twin of the design's
       ``dfxtp_1``
     - 1
     - ``CLK``, ``D``, ``SCD``, ``SCE``
   * - ``sky130_fd_sc_hd__buf_8``
     - 1
     - ``A``

Every gate output is left open. A spare flop therefore takes no clock, sits
on no scan chain and is no sink of either clock tree.

The set and the cluster differ from those of release 1.2, whose plan served
the decode of release 1.2.1's change but not its read data path (Spares used
by release 1.2.1, design review row R12-1, record r109):

* A set holds three ``mux2`` in place of one. A change to a read data bit
  took a ``mux2``, or a ``nand2`` and an ``inv``, at the bit's register, and
  the ``mux2`` is the one gate that can both pass a register's data and put
  a constant in its place.
* The flop moves from the set to the cluster, since no change has used one.
* Each cluster holds a ``buf_8``. It drives a changed net further than a
  set's gates can within the slew limit, which a gate of release 1.2.1's
  patch 344 um from its register could not.

Placement
~~~~~~~~~

The placement stage places the spares in three steps
(``flow/spare_cells.tcl``, called from ``flow/place.tcl``). Each cell is put
on the free site nearest its cluster's centre, where only fixed cells and
the spares already placed count as taken, and each tie keeps one free site
on either side. The cells are then fixed as ``FIRM`` and marked do not touch
together with their tie nets. Detailed placement moves the other cells round
them, the repair and clock tree steps leave them as placed, and the fill and
decoupling cells of the routing stage take the sites around them. The DEF
writes ``FIRM`` as ``FIXED``.

The clusters take rows of the centre strip only, clear of every macro's
height. The gaps are left to the SRAM pins. Beyond their mouths only the
members of ``pin_cells`` may stand, and the open mouths carry the pins'
wires.

Unit clusters are placed right after global placement and before the
packer's region is dissolved (``place_spare_clusters``). Each unit that
synthesis keeps apart gets the smallest number of whole sets, and at least
one, whose gates together with the cluster cells make at least 1% of the
unit's cells. The presort counts as a unit of its own, and the canonical
code unit and the engine's own cells count as the engine. A unit that needs
more than four sets is cut from west to east into slices of equal cell
count, with one cluster for each slice, so that no cluster stands far from
the logic it serves. A cluster is centred on the median of its slice's cells
as global placement left them. The packer's and the control unit's cells
are the members of the floorplan's unit regions, and the stage reads each
region's box from the database and keeps that unit's clusters inside it.

The read data cluster ``bus1`` comes next (``place_register_cluster``). A
change to any value that the bus reads ends at one of the bus slave's 32
read data registers (``u_control.u_slave.ahb_hrdata``), which stood in a box
of about 50 by 65 um on the first placement of release 1.3. ``bus1`` holds
five sets and two more ``buf_8`` from release 1.4 on (design review row
R13-4), 64 gates with 15 ``mux2``, 10 ``nand2``, 10 ``nor2``, 10 ``inv``
and 3 ``buf_8`` among them. Release 1.3 held four sets and one more
``buf_8``, exactly the counts that ``make spare-reach`` asked for. It is centred on the median
of the registers' places, and the register nearest that point is its anchor.
The eight patch ties of ``REVISION`` are placed right after it (REVISION
patch ties).

Port clusters are placed after the reset trees, the first repair and
detailed placement, once the registers stand on legal sites
(``place_port_clusters``). The stage traces every output port back through
its fan-in to the registers that drive it, the scan chain ends included. A
register that has no spare gate within 120 um gets a cluster of one set
beside it, named ``port1``, ``port2`` and so on and anchored to that
register, and the registers after it may share that cluster. The floorplan
check holds such a cluster within 150 um of its register. The 30 um between
the two are left to later legalizing, which can still move the register but
not the spares.

The stage writes each spare cell with its cluster, unit, master and anchor
to ``spares.tsv`` in the build folder, beside the scan chain report. The
anchor is empty for a unit's cluster. The checks below measure Manhattan
distances between cell centres.

.. list-table:: Spare clusters of release 1.3, first placement before the release run
   :header-rows: 1

   * - cluster
     - unit
     - centre x, y (um)
     - sets
     - gates
     - anchor
   * - ``intake1``
     - ``u_intake``
     - 255.5, 802.5
     - 1
     - 14
     -
   * - ``buffer1``
     - ``u_buffer``
     - 403.5, 807.0
     - 1
     - 14
     -
   * - ``sequencer1``
     - ``u_sequencer``
     - 423.5, 851.6
     - 1
     - 14
     -
   * - ``control1``
     - ``u_control``
     - 754.4, 523.1
     - 2
     - 26
     -
   * - ``hist1``
     - ``u_engine.u_hist``
     - 116.3, 717.2
     - 3
     - 38
     -
   * - ``cache1``
     - ``u_engine.u_cache``
     - 883.0, 865.2
     - 1
     - 14
     -
   * - ``scorer1``
     - ``u_engine.u_scorer``
     - 611.2, 781.9
     - 4
     - 50
     -
   * - ``presort1``
     - ``u_engine.u_builder.u_presort``
     - 327.9, 603.5
     - 3
     - 38
     -
   * - ``builder1``
     - ``u_engine.u_builder``
     - 1,081.7, 597.4
     - 4
     - 50
     -
   * - ``builder2``
     - ``u_engine.u_builder``
     - 1,495.6, 644.7
     - 3
     - 38
     -
   * - ``builder3``
     - ``u_engine.u_builder``
     - 1,701.6, 670.2
     - 3
     - 38
     -
   * - ``expander1``
     - ``u_engine.u_expander``
     - 1,279.0, 839.9
     - 1
     - 14
     -
   * - ``header1``
     - ``u_engine.u_header``
     - 942.3, 740.1
     - 2
     - 26
     -
   * - ``engine1``
     - ``u_engine``
     - 1,303.4, 796.3
     - 2
     - 26
     -
   * - ``packer1``
     - ``u_packer``
     - 1,916.0, 657.5
     - 3
     - 38
     -
   * - ``packer2``
     - ``u_packer``
     - 2,092.0, 660.9
     - 3
     - 38
     -
   * - ``bus1``
     - ``u_control``
     - 870.1, 496.0
     - 4
     - 51
     - ``u_control.u_slave.ahb_hrdata[26]``
   * - ``port1``
     - ``u_packer``
     - 2,154.2, 734.4
     - 1
     - 14
     - ``u_packer.u_output.out_data[0]``
   * - ``port2``
     - ``u_engine.u_builder``
     - 963.2, 554.9
     - 1
     - 14
     - ``u_engine.u_builder.u_tree.pending_weight[4]``
   * - ``port3``
     - ``u_packer``
     - 2,001.9, 573.9
     - 1
     - 14
     - ``u_packer.u_accumulator.count[1][6]``
   * - ``port4``
     - ``u_engine.u_header``
     - 687.2, 647.4
     - 1
     - 14
     - ``u_engine.u_header.map_hold[5][6]``
   * - ``port5``
     - ``u_engine.u_builder``
     - 1,576.9, 701.8
     - 1
     - 14
     - ``u_engine.u_builder.u_merge.g_node[3].u_node.head_entry[5]``
   * - all
     -
     -
     - 46
     - 597
     -

The anchors are written here without the suffix that synthesis gives a
register's name (such as ``$_DFFE_PP0P_``). The 22 clusters hold 597 gates
and 46 ties, and the gates are 1.41% of the 42,374 other cells of that
placement (``make check``). The release run places them again, and its
clusters are in the release record of release 1.3. On the netlist of release
1.2, whose plan placed 396 gates, the spare cells added 0.1% to the
half-perimeter wire length after legalizing and left the worst setup and
hold slack unchanged.

REVISION patch ties
~~~~~~~~~~~~~~~~~~~

``REVISION`` reads 0x00010300 in release 1.3 (Further-HENC specification,
Release 1.3). Its major and minor fields are constants of the RTL. Each bit
N of its patch field comes from a tie cell of its own,
``u_control.u_slave.g_patch[N].u_tie`` (``sky130_fd_sc_hd__conb_1``). The
tie's low output drives the logic in front of the read data register
``u_control.u_slave.ahb_hrdata[N]``, and its high output drives a net of its
own with no load. The ties answer design review row R12-2. Release 1.2.1
could change only two patch bits without a spare gate, so a further
metal-only release could reach only four patch values.

The ties are not spares. Their names do not begin with ``spare_``, and the
spare checks do not count them. Each stage keeps them whole:

.. list-table::
   :header-rows: 1

   * - stage
     - what it does with the patch ties
   * - synthesis
     - keeps every ``conb_1`` that the RTL instantiates
   * - floorplan (``flow/floorplan.tcl``)
     - marks the eight ties do not touch before the tie repair, so that
       the repair leaves them whole with both outputs, and stops unless it
       finds exactly eight
   * - placement (``place_patch_ties``)
     - puts each tie on the free site nearest the centre of its bit's
       register, fixes it as ``FIRM``, marks the cell and its output nets do
       not touch, and prints one ``patch ties:`` line with its place. It
       stops when a tie has no register or the counts differ. It runs after
       global placement and again after the stage's setup repair, since
       repair and legalizing can move a register 45 um or more.
   * - repair, clock tree and routing
     - leave the ties and their nets as placed, since both carry the
       do-not-touch mark

To set patch bit N to 1, a metal-only release moves the input that tie N's
low net reaches onto the high net of the same cell, beside the register.
Clear the do-not-touch mark on the two nets first. No spare gate is needed,
and no cell is added or moved, so any patch value from 0x00 to 0xFF can be
made this way. A change to the major or minor field needs spare gates, which
``bus1`` holds.

The testbench and the bus slave's unit bench read ``REVISION`` against the
value in ``tb/henc_revision.svh``, and the equivalence checks prove the
netlists, ties included, against the RTL. ``make spare-reach`` checks the
ties on the final layout against the ``HENC_REVISION_VALUE`` define of the
file that you name in ``SPARE_REACH_REVISION`` (``tb/henc_revision.svh`` by
default). The low byte of that value is the patch field. There must be one
tie for each of bits 0 to 7, each within 50 um of its register. The output
that matches the bit's value must be in use and the other output must have
no load, so a bit at 1 uses the high output. The check fails when the file
is missing, when it holds no define or more than one, and when the value
does not parse or is wider than 32 bits. It fails on release 1.2's layout,
which has no ties, and on a copy of release 1.3's DEF with one tie moved
200 um. The floorplan check does not look at the ties. The release record
of release 1.3 (r115) gives their places; the farthest stands 25.9 um from
its register.

A metal-only release that moves ties gives ``SPARE_REACH_REVISION`` its
patched define file, and ``make spare-reach-refusal`` then shows that the
check can fail. It runs the check without a table of used spares on a
layout whose ties were not moved (``SPARE_REFUSAL_DEF``, by default the
final DEF in ``PLAN_BUILD``) against the patched value
(``SPARE_REFUSAL_REVISION``, by default the same file). The target passes
only when the check fails on the outputs of the tie of bit 0 and on no
other target, which fits release 1.4.1, whose patch is 0x01. Given release
1.4's own value, the check passes and the target fails. On a copy of
release 1.4's final DEF, ``make spare-reach`` passes with 0x00010400, and
with 0x00010401 the check fails on bit 0 alone (high output without a load,
low output in use), so ``make spare-reach-refusal`` passes.

Checks
~~~~~~

Each check finds the spare cells by their prefix:

* ``make check`` reads ``spares.tsv`` beside the chain report and fails when
  the DEF and the plan differ in a spare cell or its master, when a cluster
  lacks a kind of the set, its flop or its tie, when a spare cell is not
  fixed, lies outside the centre strip, in ``pin_cells`` or outside its
  cluster's area, when an input of a spare cell is not on the low output of
  a tie of its own cluster, when a spare output or a tie's low net reaches
  any other cell or pin, and when a spare flop lies on a traced scan chain.
  A cluster with an anchor must lie within 150 um of its register. A unit's
  cluster must lie in its unit's area. A unit with a region of the plan owns
  the region's box, and any other unit's area is the box of the middle 80%
  of its own cells in the centre strip along each axis. A spare in an edge
  row of the centre strip may lie just outside the strip's box when the row
  is clear of every macro's height. The check prints the counts by cluster
  and kind, and leaves the spare flops out of its count of scan flops that
  must lie on a chain.
* Scan stitching leaves every spare flop off the chains and prints their
  count. The placement stage's setup check lists the spare flops' clock
  pins as tied low, where any other register pin without a clock stops the
  stage. Both run before the port clusters are placed, so they count the 17
  flops of the unit clusters and ``bus1`` only.
* ``make scan-sim`` checks, before the shift, that every spare flop of the
  netlist has its four inputs on a spare tie and its output open.
* The clock tree report (``flow/clock_report.tcl``) lists only the registers
  that a clock reaches, prints the count of spare flops left out (22 in the
  first build of release 1.3), and fails when a spare flop takes a clock
  or any other register takes none. The slew report walks the trees from
  the clock ports, so it never reaches a spare cell. The clock tree stage
  leaves the spare cells' masters, places and connections unchanged.
* ``make equiv`` proves the placed netlist with the spare cells equal to the
  RTL. The spare cells feed no output or register, so they lie outside every
  point that the equivalence checker compares.
* The sign-off's early run counts a register whose clock pin is held by a
  constant as tied, not as unclocked, so the spare flops pass its
  constrained check (``0 register clock pins have no clock``, ``0 registers
  are clocked in no mode``). Its tap rule judges every placed cell, the
  spare cells included. The sign-off's cell figures of the layout count the
  spare cells.

Reach
~~~~~

``make spare-reach`` (``scripts/spare_reach.py``) judges whether the free
spares can take a change where one is likely. It reads the final DEF, or
the DEF that you name in ``SPARE_REACH_DEF`` (the placed DEF, to judge a
plan before routing), with the plan and the table of used spares, and fails
on any miss of these targets:

.. list-table::
   :header-rows: 1

   * - subject
     - target
   * - each of the 32 read data registers
     - within 150 um, at least 15 free ``mux2``, 10 ``nand2``, 10 ``nor2``,
       10 ``inv`` and 3 strong buffers (``buf_8``, ``buf_12`` or ``buf_16``)
   * - each register in the fan-in of an output port
     - a free spare gate within 150 um
   * - each unit that ``flow/place.tcl`` gives to ``place_spare_clusters``
     - free spare gates of at least 1% of its cells in the layout
   * - release 1.2.1's patch (``flow/patch_replay_1_2_1.tsv``)
     - each of its 23 gates on a distinct free spare of its kind within
       150 um of the read data register that it served, matched for the
       least total distance
   * - each ``REVISION`` patch tie
     - within 50 um of its register, the output of its bit's expected value
       in use and the other output free (see REVISION patch ties)

It writes every measurement to ``7_spare_reach.tsv`` in ``CHECK_BUILD``, and
its last line names each miss with its count and target. The report has one
row for each register and kind, port register, unit, replayed gate, patch
tie and used spare, with these columns:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``check``, ``subject``
     - the target and the register, unit, gate, tie or used spare that it
       judges
   * - ``detail``
     - the port groups of a port register, a unit's share, a replayed
       gate's register, a tie's register and expected output, or a used
       spare's function
   * - ``kind``, ``spare``, ``distance_um``
     - the kind asked for, and the nearest free spare or the one given to a
       replayed gate with its distance
   * - ``count``, ``used``, ``need``
     - the free spares counted (within 150 um, or in the unit), the used
       spares counted in the same way, and the target; for a tie, the pins
       on its expected output
   * - ``result``
     - ``pass``, ``MISS``, or ``used`` for a used spare

The printed summary gives the worst case of each target, with the spares
left and used of each kind at the read data register that has the fewest
left, and lists each used spare with its kind and function. A missing file, an
unparsed DEF entry, an unknown master or a planned spare missing from the
layout fails the check. ``make signoff`` runs it on the final layout.

.. list-table:: ``make spare-reach`` on two layouts
   :header-rows: 1

   * - figure
     - release 1.2 (layout of commit 815837d)
     - release 1.3, first placement
   * - read data registers, spares within 150 um
     - 1 ``mux2`` and no strong buffer at the worst register
     - every count at its target
   * - port registers beyond 150 um
     - 4
     - none, worst 108.8 um
   * - units under 1%
     - 5
     - none, every unit at 1.05% or more
   * - release 1.2.1's patch
     - 14 of the 23 gates without a spare
     - all 23 on ``bus1`` spares, longest 31.4 um
   * - result
     - fail
     - pass

The figures of the release layout are in the release record of release 1.3.

Used spares
~~~~~~~~~~~

A metal-only ECO that wires spares into the design lists them in a table,
``spares_used.tsv`` in its build folder. The table has one tab-separated
row for each used cell under the header ``cell``, ``cluster``, ``master``,
``function``, where the function is a short text such as ``REVISION read,
hrdata[1] select``. You give the table to make as ``USED_SPARES``, which
defaults to ``spares_used.tsv`` in ``CHECK_BUILD``. When the file exists,
``make final-check``, ``make spare-report``, ``make spare-reach`` and ``make
scan-sim`` pass it to their checks, and without it every spare must still be
unused.

The checks treat a listed cell as logic, not as a spare:

* The floorplan and scan check (``--used-spares``) counts only the spares
  left by cluster and kind and prints the used ones apart with their
  function. A kind that a cluster has used up is reported as used and does
  not fail as lacking. A used spare must drive its output net alone, and
  each of its inputs must be on a driven net, which can be a design net or
  either output of a spare tie. The spares left keep the rules above, except
  that a tie's nets may also reach used spares of any cluster and a used
  tie may drive any cell. The check fails on a spare whose connections
  changed without a row, on a row that names no spare of the layout or the
  wrong cluster or master, and on a listed spare whose outputs are open.
* ``make scan-sim`` (``USED_SPARES``) leaves a listed spare flop out of its
  tie rule and reports it as used, and it fails when that flop's output is
  open.
* ``make spare-report`` prints the spares left by cluster and kind, with
  the used ones in parentheses beside them, lists each used spare with its
  function, and writes one row for each spare cell to ``7_spares.tsv`` in
  ``CHECK_BUILD``. It reads the plan from ``SPARE_PLAN``, which defaults to
  ``spares.tsv`` in the build folder. It fails on a row that does not match
  the layout and on a spare gate that drives a cell without a row.
* ``make spare-reach`` measures the reach of the spares left only and holds
  them to the same targets. It lists each used spare with its kind and
  function, counts the used spares of each kind within 150 um of each read
  data register beside the spares left, and counts a used spare as a cell
  of its cluster's unit. Release 1.2.1's patch is replayed on the spares
  left, so a layout with used spares passes only while that patch still
  fits.

A used spare flop still counts as a spare flop for the chain trace, so it
must not lie on a chain. The clock tree report still fails when any spare
flop takes a clock, so an ECO that clocks a spare flop needs that report
changed as well.

Spares used by release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 was a metal-only ECO on the routed layout of release 1.2 that
built ``REVISION`` (then 0x00010201) from 23 spare gates and one spare tie
of release 1.2's plan (Further-HENC specification, Release 1.2.1). The bus
slave's own cluster took the decode, the select and two of the nine read
data bits that ``ID`` sets and ``REVISION`` clears. The gates of the other
seven stood in two far clusters, 220 to 350 um from their registers. Each of
those bits reached its far gate from the ``o22a_1`` or ``a22o_1`` at its
register's input, which drives about 49 fF within the 0.75 ns slew limit at
ss, through 80 to 117 fF of routed wire. The sign-off's electrical check
found 31 pins over the limit at ss (worst 1.699 ns) and one over its load
limit, so release 1.2.1 was never signed off (record r109, release run
r110).

The ECO's scripts and reports left the project and stay in commit d2a9601.
To rebuild release 1.2, run make in commit 815837d. To rebuild release
1.2.1, run make in its release commit 662b1e8, whose ``eco/eco.mk`` rebuilds
release 1.2 from commit 815837d and applies the ECO. ``make spare-reach``
replays the 23 gates of its patch on the free spares of release 1.3, each
at the read data register that it served. For the result on the release
layout, see the release record of release 1.3.

Spares used by release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 is a metal-only ECO on the routed layout of release 1.4 that
adds the ``STATUS`` register (Further-HENC specification, Release 1.4.1).
``eco/eco.mk`` rebuilds release 1.4 from its commit d7f2a01 in
``build/base``, stops unless the final DEF is byte for byte that of release
run r119, and applies the gate-level patch ``eco/status.tcl`` with
``eco/edit.tcl``. The patch takes nine gates of ``bus1``, each on the free
spare of its kind nearest to the pins that it joins:

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 12

   * - spare
     - kind
     - function
     - farthest pin
   * - ``spare_bus1_nor2_54``
     - ``nor2``
     - address bits 3 and 2 low
     - 54.0 um
   * - ``spare_bus1_mux2_59``
     - ``mux2``
     - address bit 5 of indexes 13 to 15 (the mapped decode)
     - 66.6 um
   * - ``spare_bus1_mux2_7``
     - ``mux2``
     - address bits 5 and 4 equal (the local decode)
     - 75.0 um
   * - ``spare_bus1_nor2_42``
     - ``nor2``
     - ``ID`` side of the local select
     - 66.3 um
   * - ``spare_bus1_inv_21``
     - ``inv``
     - ``REVISION`` side of the local select
     - 42.7 um
   * - ``spare_bus1_mux2_24``
     - ``mux2``
     - bit 10, cleared on a ``STATUS`` read
     - 68.3 um
   * - ``spare_bus1_mux2_8``
     - ``mux2``
     - bit 16, cleared on a ``STATUS`` read
     - 73.7 um
   * - ``spare_bus1_a21oi_9``
     - ``a21oi``
     - bit 0 of a local read (core reset or patch bit 0)
     - 75.4 um
   * - ``spare_bus1_mux2_36``
     - ``mux2``
     - bit 0, the core reset on a ``STATUS`` read
     - 48.4 um

Patch bit 0 moves from the low to the high output of
``u_control.u_slave.g_patch[0].u_tie``; the open net of the high output
moves to the low one. The edit stops on a spare that the layout lacks, a
spare already used, a kind that no spare has, a design cell named as a
spare, a spare more than 150 um from a pin that it joins, and a patch tie
moved already (``make eco-refusals``, which also sees the identity check
stop on another DEF).

``bus1`` keeps 10 ``mux2``, 10 ``nand2``, 8 ``nor2``, 9 ``inv`` and 3
``buf_8`` free. With the next cluster, the worst read data register
(``ahb_hrdata[0]``) has 16 ``mux2``, 14 ``nand2``, 12 ``nor2``, 13 ``inv``
and 4 strong buffers left within 150 um, above the targets of 15, 10, 10, 10
and 3, and ``make spare-reach`` places the 23 gates of release 1.2.1's patch
on the spares left, the longest 67.3 um from its register (ECO layout of
record r123). A second change of that size still fits, but the ``mux2``
margin is one.

The changed nets are routed in a session of their own on met1 to met4 with
every other net held as special wiring, and spliced into the base DEF
(``eco/route.tcl``, ``eco/splice_routes.py``). A first attempt routes the
changed and new nets and those whose met1 or vias cover a used spare's
output or the moved tie output. Where it leaves markers, a second attempt
also frees every net with a wire within 3 um of them
(``FREE_MARGIN_UM``). Routed on met1 to met3 alone, the first patch left an
antenna fault that no bridge on those layers cures and two shorts on met2
where more nets crossed than tracks (record r123), so the release changes
the masks of li1 to met4 and their vias, and keeps met5 and via4.

Building and checking
---------------------

From release 1.4 the layout is built against the constraints of the 90 MHz
grade (``constraints90/henc90_flow.sdc``): placement, the clock trees,
routing and every repair time the design at 11.111 ns, and both grades sign
off the one layout. Synthesis alone maps against the product's layout
constraints (``SYNTH_SDC``). Mapped against 11.111 ns, synthesis sped up
paths that placement at 90 MHz met anyway, and the workload took 1.04 mW
more at 80 MHz, with 0.06 ns less setup at 90 MHz on the same layout flow
(records r117 and r118).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make kit``
     - run-time copy of the SRAM views without the withdrawn 512x32 shape,
       with the SRAM inputs held to ``SRAM_INPUT_SLEW``
   * - ``make synth``
     - synthesis
   * - ``make floorplan``
     - survey, plan, outline, macros, rows, taps, region, supply grid, pins
       from the reference abstract, scan swap
   * - ``make place``
     - global placement, spare clusters by unit and at the read data
       registers, the ``REVISION`` patch ties, scan chains, port buffers,
       SRAM input drivers, reset trees, repair, detailed placement, spare
       clusters at the port registers
   * - ``make reset-trees-placed``
     - the reset trees on the placement's wire estimates
   * - ``make groute``
     - global route, congestion report and map
   * - ``make picture``
     - picture of the placed layout
   * - ``make check``
     - the placed design against this page
   * - ``make equiv``
     - the placed netlist against the RTL, with ``scan_en`` at 0
   * - ``make early``
     - early sign-off on the placed DEF
   * - ``make cts``
     - SRAM port gates off the clock, clock gate clusters, clock trees, split
       of slow tree nets, SRAM port gates with their pin cells, relays and
       drive buffers, clock pin buffers, setup and hold repair, tune of the
       port gates, clock tree report
   * - ``make route``
     - global route, antenna repair, detailed route, fill
   * - ``make eco``
     - markers, repair on extracted wires, stronger SRAM pin drivers and
       relays where needed, and antennas on the routed design
   * - ``make gds``
     - final database, DEF, netlist and GDS
   * - ``make route-picture``
     - pictures of the routed layout, the whole die and a close-up of the
       gap east of ``buf_bank2``
   * - ``make final-check``
     - the final layout against this page, its fill and decoupling cells
       aside
   * - ``make spare-report``
     - the spare cells used and left in the layout in ``CHECK_BUILD``, by
       cluster and kind (Used spares)
   * - ``make spare-reach``
     - the free spares within reach of the read data and port registers,
       each unit's share, and release 1.2.1's patch replayed on them, in the
       layout in ``CHECK_BUILD`` or in ``SPARE_REACH_DEF`` (Reach)
   * - ``make rule-spacing``
     - the spacing of every net's wires and vias to the clock rule's wires
       in the layout in ``CHECK_BUILD`` (Clock wire rule)
   * - ``make final-equiv``
     - the final netlist against the RTL, with the clock gate copies folded
       into their gates
   * - ``make reset-trees``
     - depth, insertion delay, spread, recovery and removal of each reset
       tree on the sign-off's extracted wires at ss and ff
   * - ``make sram-pins``
     - slew at the SRAM inputs, load on the read data pins and slack at the
       port gates' enables on the sign-off's extracted wires
   * - ``make clock-tree``
     - arrivals and skew of each clock, and the slew at every pin of the
       trees, on the sign-off's extracted wires
   * - ``make views``
     - hand-off views of the final layout in ``build/henc``: GDS, abstract,
       netlist, constraints, and a Liberty view and SPEF for each corner
   * - ``make abstract-check``
     - the abstract against that of release 1.1.1 (Pins)
   * - ``make signoff``
     - the whole sign-off on the final layout, then ``final-check``, the
       scan shift of the final netlist, the four-state reset simulation,
       ``reset-trees``, ``clock-tree``, ``sram-pins``, ``final-equiv``,
       ``spare-report``, ``rule-spacing``, ``spare-reach`` and
       ``abstract-check``

Release 1.4.1's ECO targets (``base-identity``, ``eco-layout``,
``eco-refusals``, ``eco-report`` and the ECO's ``signoff``) run from the
Makefile of commit 83ee020, which includes ``eco/eco.mk`` (Spares used by
release 1.4.1).

A stage runs again only when the content of one of its inputs changes. Each
layout stage stops on a constraint that matches nothing, a delay without a
clock, an unconstrained endpoint, an unclocked register, an illegal macro or
an unconnected supply.

``scripts/check_floorplan.py`` (``make check``) holds the placed DEF to the
following:

* the outline area against the cell area of the freeze, the frozen die and
  the aspect, and it prints the starting utilization of the current netlist
* the place, orientation and fixed status of each macro, inside the die
* the side pins of each macro on met3 tracks
* a met4 to met5 via along at least half of each met4 ring side
* no cells in the halos, and none but the members of ``pin_cells`` in the
  edge strips, the margins or the gaps beyond their mouths
* the pin edges and layers, and the routing and supply layers
* the scan chains, which it traces from each ``scan_in`` to its
  ``scan_out``
* the spare cells, their kinds, places, ties and open outputs (Spare cells)

``make account`` sums the global routes' wire against the tracks offered
in the centre strip, at the mouth of every gap (60 um each way from the
row's edge) and over the whole die, by unit and by kind of net. The
channel cut counts of the three-row plan (``make cuts``) were dropped with
it.

Results
-------

Both columns below are global routes of the placed design of the frozen
RTL. The two-row figures come from the runs of the change itself, at four
threads (record r80).

.. list-table:: Global route of the placed design (r80, frozen RTL)
   :header-rows: 1

   * - figure
     - three rows
     - two rows, turned
   * - overflow
     - 18,095 tracks
     - 532 tracks
   * - overflow on met1
     - 9,420
     - 121
   * - overflow on met2
     - 2,182
     - 169
   * - overflow on met3
     - 4,588
     - 127
   * - overflow on met4
     - 1,905
     - 115
   * - fullest place of the congestion map
     - 217%
     - 122%
   * - die area over 100%
     - 5.5%
     - 1.0%
   * - wire length
     - 3.86 m
     - 3.57 m
   * - worst setup slack (estimate)
     - -0.57 ns
     - +0.21 ns

.. list-table:: Clock trees at placement estimates (release run r100)
   :header-rows: 1

   * - clock
     - corner
     - registers (gates)
     - arrival (min, mean, max)
     - skew
     - SRAM clock pins in use (estimate)
   * - ``clk``
     - ss_100C_1v60
     - 9,178 (1,504)
     - 3.136, 3.252, 3.357 ns
     - 0.221 ns
     - 3.144 to 3.317 ns
   * - ``clk``
     - ff_n40C_1v95
     - 9,178 (1,504)
     - 1.245, 1.292, 1.333 ns
     - 0.088 ns
     - 1.252 to 1.318 ns
   * - ``hclk``
     - ss_100C_1v60
     - 51 (0)
     - 1.005, 1.008, 1.011 ns
     - 0.005 ns
     - none
   * - ``hclk``
     - ff_n40C_1v95
     - 51 (0)
     - 0.388, 0.389, 0.391 ns
     - 0.003 ns
     - none

The clock figures are those of ``build/henc/5_cts_clocks.txt``. The 1,504
gates are the 208 clock gates of synthesis and the 1,296 copies that the
clock tree stage adds for its clusters. Sixteen SRAM
clock pins are judged and lie within the registers' arrivals at both
corners. The four clock pins of the buffer banks' tied-off port 1 are not
judged. The routed and signed-off figures are in the README and in the run
records of ``runs/``.
