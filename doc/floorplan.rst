Floorplan
=========

Further-HENC is laid out as one flat block on sky130hd. Ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros stand in three rows of four
columns, with the middle row's two inner slots left open. The logic lives in
that open centre, in the channels between the rows and in the gaps between
the columns. This page derives the outline, the macro places, the channel
and gap widths, the pins, the supply grid and the scan chains, and tells you
how to rebuild and check them. Figures name the run of ``runs/`` that
produced them. Every figure on an SRAM path rests on the macro's
typical-only Liberty and is an estimate.

Outline
-------

The outline is a rectangle of 1.6:1, wide along the data flow from west to
east. Its area is the macro area plus the standard-cell area of the scan
netlist at 45% utilization, where the scan netlist is the synthesized netlist
with every flop counted at the area of its scan twin. The outline was frozen
with the RTL at commit 1a564d9 and is held in ``flow/floorplan.toml``
(``frozen_die_um``). The floorplan script still prints the area that the
current netlist would ask for, and the floorplan check fails on a die other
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

The rows stop two sites short of the west and east edges, so that the met1
rails do not reach the boundary and become supply pins.

Macros
------

The macros are placed by ``flow/floorplan.tcl`` at the places that
``scripts/floorplan.py`` writes. The script finds each instance by the name
of its slot (``buf_bank0`` and so on) and stops if a slot matches no instance,
or two. The rows hang from the north edge: the north row's top edge lies one
step of the top-edge grid below the die edge (3.9 um once the top edge is
snapped 0.8 um above a multiple of 6.9 um), then channel A, the middle row,
channel B and the south row, whose bottom edge leaves channel S above the
south edge.

.. list-table:: Slots (x of the columns 15.64, 569.48, 1,148.16 and 1,702.00 um)
   :header-rows: 1

   * - row (bottom edge)
     - column 1 (west)
     - column 2
     - column 3
     - column 4 (east)
   * - north (969.50 um)
     - ``buf_bank1`` R0
     - ``buf_bank2`` MY
     - ``buf_bank0`` R0
     - ``buf_bank3`` MY
   * - middle (507.20 um)
     - ``hist_bank0`` MY
     - open
     - open
     - ``code_table0`` R0
   * - south (31.10 um)
     - ``hist_bank1`` MX
     - ``build_scratch`` MX
     - ``table_cache`` MX
     - ``code_table1`` MX

The middle row keeps only its end slots (record r62). With the plan's full
middle row every signal between the north row and the logic turned along a
channel to one of the middle row's gaps. Now the four buffer banks' port 0
edges and the south row's port 0 edges face one open centre. The histogram
banks and the builder's scratch sit west, beside the intake and the builder,
and the code tables east, beside the packer and the output pins.

The buffer banks stand in the order 1, 2, 0, 3 from west to east. The read
select is a chain of one stage per bank in that order
(``henc_buffer_select_stage``, kept apart in synthesis), so a single 32-bit
bus runs east along channel A. ``make cuts`` shows the read data at each cut.

Each orientation is taken from the macro's LEF and the pins that the netlist
uses. A pin counts as used when its net reaches another pin and no tie cell
drives it. Only R0, MX and MY are allowed, so that the met4 sides of the
supply ring stay vertical under the met5 straps.

* Vertically, the edge with more used pins faces south unless the slot or
  row names north in ``[facing]``. The north and middle rows face south.
  The south row faces north, so that every port 0 edge meets channel B and
  the open centre, and only the port 1 read data, ``clk1`` and
  ``addr1[0]`` meet channel S.
* Sideways, the side with more used pins (port 0 address, ``csb0`` and
  ``web0``, on the LEF's west side) follows a rule for each row. The north
  row alternates: the banks of columns 1 and 3 stay R0 and those of columns
  2 and 4 are MY, so gaps 1-2 and 3-4 take only the banks' unused port 1
  sides. In the middle and south rows every heavier side faces the centre
  of the die.

``flow/check_macros.tcl`` stops the floorplan stage on a macro that is not
fixed, is turned otherwise, leaves the die, lies off the manufacturing grid
or overlaps another.

The port 1 edge of the north row carries only ``clk1``, which the clock tree
stage hangs on each bank's port 0 clock, so the row cannot sit flush with the
die edge. The strip above it has no rows and room for a few met3 wires.

Channels and gaps
-----------------

Macros block met1 to met4, so every signal runs in the channels and gaps.
Along a channel, met3 (0.68 um pitch) and a fifth of met1 (0.34 um pitch,
the rest taken by the cells) carry the wires; along a gap, met2 (0.46 um) and
met4 (0.92 um). With 70% of the free tracks usable, a channel offers 1.44
tracks per micron of height and a gap 2.28 per micron of width.

Each width is set from the signals that cross its worst column cut (for a
channel) or a row (for a gap), plus the rows of cells that live in the
channel. The counts come from a global route: ``make cuts``
(``scripts/cut_nets.py``) reads the route guides, joins each buffer tree into
one signal and names the units and SRAM pins at its ends, at each cut.
The free height and width are then shared out in proportion, since the
outline is fixed, and no gap or margin is made narrower than 16 um. Channels
A and B keep the counts that r30h measured. Channel S now carries the port 1
read data of four macros, so its count is raised to give it about 31 um. The
gap counts are those of the south row, where every gap lies between two
macros: the port 1 read data that leave channel S and the bus and test pins
(counted when they sat in gaps 2-3 and 1-2, record r62; the pins have since
moved to gaps 1-2 and 3-4, records r68 and r70).

.. list-table:: Channels in r62e
   :header-rows: 1

   * - channel
     - signals (setting)
     - cell rows (setting)
     - needed
     - given
     - signals at the worst cut in r62e
     - tracks given
   * - A, north of the middle row
     - 231
     - 9.5
     - 186.1 um
     - 64.8 um
     - 224 (column 1, x = 469 um)
     - 93
   * - B, north of the south row
     - 280
     - 16.8
     - 240.0 um
     - 78.6 um
     - 267 (column 4, x = 1,808 um)
     - 113
   * - S, along the south edge
     - 112
     - 4.8
     - 90.8 um
     - 31.1 um
     - 38
     - 45

.. list-table:: Gaps in r62e
   :header-rows: 1

   * - gap
     - signals (setting)
     - given
   * - west margin
     - 2
     - 15.64 um
   * - 1-2
     - 120
     - 74.03 um
   * - 2-3
     - 160
     - 98.90 um
   * - 3-4
     - 120
     - 74.03 um
   * - east margin
     - 1
     - 16.10 um

The outline leaves 174.5 um of height for the three channels against about
517 um that the counts ask for. In the open centre's columns that matters
little, since the channels there are part of the centre. In columns 1 and 4
each channel carries the pins of two macro edges to a single mouth at the
centre's west or east side: in r62e channel A's worst cut in column 1 holds
the buffer's write bus and its chain (63 signals), ``hist_bank0``'s port 1
read data (22) and the intake and histogram logic, and channel B's worst cut
in column 4 holds the packer (106) and the header words that it takes (27).
The router's markers gather at these mouths (record r64).

Keep-outs and regions
---------------------

* A halo of 2 um round every macro has no rows, which keeps the pin edges
  free for pin access.
* The north strip has no rows. It is too low for taps, and it lies over the
  north row's tied-off edge.
* A soft blockage covers each gap that only light macro sides face, which
  leaves gaps 1-2 and 3-4 of the north row. Logic stays out of them, since
  they serve as routes; the buffers of repair may still go there.
* A soft blockage covers channel S under each macro of the south row. Without
  it the bus slave settled there, beside the bus pins, and its wires crowded
  the south row's port 1 read data (110 signals at one cut in r62a).
* The builder and the packer have regions in the open centre, each sized
  for the unit's cells at a density of 0.72. The builder's box starts 150 um
  east of the centre's west end, so that its dense wiring stays off the
  mouths of channels A and B in column 1 (record r70), and the packer's box
  is filled from the centre's east end. The packer's region also takes
  channel B in column 4, between the port 0 edges of the two code tables.
  Other cells may share the regions. The builder's box runs from 647 to
  1,238 um and the packer's from 1,488 to 1,700 um, both over the open
  centre's full height (430.6 to 967.5 um).
* Global placement aims at a density of 0.70 (``PLACE_DENSITY``). A lower
  density, a lower region density and routability-driven placement each
  made the route worse (r62, r65, r70).

The regions need every cell of a unit to carry the unit's name, so synthesis
keeps the plan's units apart and writes a flat netlist in which each cell's
name begins with its unit's path.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - span
   * - literal input
     - ``clk``, ``rst_n``, ``lit_*``
     - west, facing channel A
     - 904.7 to 969.5 um
   * - compressed output
     - ``out_*``
     - east, facing channel B
     - 428.6 to 507.2 um
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - south, under gap 1-2 of the south row
     - 495.4 to 569.5 um
   * - test
     - ``scan_*``, ``test_mode``
     - south, under gap 3-4 of the south row
     - 1,628.0 to 1,702.0 um

Pins sit on met3 (west and east edges) and met2 (south edge), at least one
track apart. The test pins stay clear of gap 1-2, where channel B of column 1
opens into the centre: with them there, the scan enable tree and the scan
inputs and outputs started in the most crowded place of the route, and the
router's markers fell from 62,290 to 44,103 when they moved (record r68).
The bus pins sit under gap 1-2, clear of the builder's box, which covers the
column of gap 2-3 (record r70). The floorplan stage stops on a port that no
group names.

Supply grid
-----------

``flow/pdn.tcl`` builds one grid for ``VDD`` and ``VSS``:

* met1 rails of 0.48 um along every row;
* met4 straps of 1.6 um at a 56 um pitch over the logic, cut at each macro's
  halo;
* met5 straps of 1.6 um at a 56 um pitch across the whole die, over the
  macros too, which are the block's supply pins;
* met4 to met5 vias onto the vertical met4 sides of every macro's ring.

The stage stops on any supply pin without a net, and checks both nets for
unconnected shapes. Static drop has not been analysed yet.

Clocks
------

``clk`` enters on the west edge beside the literal pins, at channel A, and
``hclk`` on the south edge beside the AHB pins. The RTL's clock gates
(``sky130_fd_sc_hd__sdlclkp``) are kept as instantiated; synthesis infers no
more, since an inferred gate would lack the scan enable.

The clock tree stage (``flow/cts.tcl``) builds one tree for each clock with
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, holding the slew at the
registers to 0.2 ns at the slow corner (record r63). The tree builder would
clock the SRAMs on a tree of their own about 2 ns ahead of the flops, while
the buffer and code-table reads are half-cycle paths that need the flops'
edge. The SRAM clock pins are therefore taken off the clock before the tree
is built and hung on the nearest leaf net after it (``flow/sram_clock.tcl``).
The constraints are then read again, because the port budgets follow the
mean arrival at the registers, and setup and hold are repaired at the slow
and fast corners.

``scripts/clock_tree_report.py`` reads the arrival at every sink at both
corners and fails when a register has none or an SRAM clock pin lies outside
the registers' arrivals. The clock pins of ports whose chip select is tied
off (port 1 of the buffer banks) are listed but not judged.

.. list-table:: Clock trees of r71 (placement estimates)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival (min, mean, max)
     - skew
     - SRAM clock pins in use
   * - ``clk``
     - ss_100C_1v60
     - 10,751
     - 3.229, 3.539, 4.369 ns
     - 1.140 ns
     - 3.346 to 4.042 ns
   * - ``clk``
     - ff_n40C_1v95
     - 10,751
     - 1.281, 1.395, 1.723 ns
     - 0.442 ns
     - 1.346 to 1.657 ns
   * - ``hclk``
     - ss_100C_1v60
     - 51
     - 0.454, 0.457, 0.461 ns
     - 0.007 ns
     - none
   * - ``hclk``
     - ff_n40C_1v95
     - 51
     - 0.178, 0.179, 0.181 ns
     - 0.003 ns
     - none

The latest registers are the builder's presort and merge flops behind their
clock gates. On the routed layout of r71 the sign-off reads 559 ps of slew
at the typical corner, against its limit of 150 ps, and 2,145 clock pins
over it; the packer's output registers arrive 1.14 ns after the mean of the
port registers at the slow corner, against 0.5 ns.

Scan
----

After the floorplan, every flop is replaced by its scan twin of the same
drive (``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp`` and so on), with its
scan enable on ``scan_en``. After global placement the flops are sorted by
the clock that reaches their clock pin through buffers and clock gates, then
ordered in bands of 40 um, west to east and back, and cut into chains: eight
of equal length on ``clk`` and one on ``hclk``. No chain mixes the clocks,
and a chain that would end on a synchronizer's first stage ends one flop
earlier. In r32b the ``clk`` chains hold 1,343 or 1,344 flops and the
``hclk`` chain 51.

Building and checking
---------------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make kit``
     - run-time copy of the SRAM views without the withdrawn 512x32 shape
   * - ``make synth``
     - synthesis
   * - ``make floorplan``
     - survey, outline, macros, taps, regions, supply grid, pins, scan swap
   * - ``make place``
     - global placement, scan chains, port buffers, repair, detailed placement
   * - ``make groute``
     - global route, congestion report and map
   * - ``make cuts``
     - routed signals at each channel cut and through each gap, by the units
       and SRAM pins at their ends
   * - ``make picture``
     - picture of the placed layout
   * - ``make check``
     - the placed design against this page
   * - ``make equiv``
     - the placed netlist against the RTL, with ``scan_en`` at 0
   * - ``make early``
     - early sign-off on the placed DEF
   * - ``make cts``
     - clock trees, setup and hold repair, clock tree report
   * - ``make route``
     - global route, antenna repair, detailed route, fill
   * - ``make eco``
     - markers, repair on extracted wires and antennas on the routed design
   * - ``make gds``
     - final database, DEF, netlist and GDS
   * - ``make views``
     - hand-off views: GDS, abstract, netlist, constraints, and a Liberty
       view and SPEF for each corner
   * - ``make signoff``
     - the whole sign-off on the final layout

A stage runs again only when the content of one of its inputs changes. Each
layout stage stops on a constraint that matches nothing, a delay without a
clock, an unconstrained endpoint, an unclocked register, an illegal macro or
an unconnected supply. ``scripts/check_floorplan.py`` holds the placed DEF to
the outline and aspect, the macro places and orientations, the halos and the
empty north strip, the pin sides, the routing and supply layers, and the
chains, which it traces from each ``scan_in`` to its ``scan_out``.

Results
-------

.. list-table:: Figures of r71 (RTL of commit 1a564d9, flow of commit 0d23da0, 5% OCV)
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 40,980 (10,802 registers)
   * - setup WNS, TNS and hold WNS after placement (ss, ff)
     - +0.27 ns, 0, +0.33 ns
   * - setup and hold WNS after the clock tree
     - +0.10 ns, +0.10 ns (270 hold buffers)
   * - setup WNS, TNS and hold WNS at global route
     - -0.93 ns, -5.61 ns, -0.15 ns
   * - router markers when the router rested
     - 14,443 (13,965 after the ECO stage)
   * - sign-off: routing, DRC, LVS shorts
     - 20,893, 4,915, 156
   * - sign-off: setup WNS at ss, tt, ff
     - -1.061 ns (17 ends), +1.921 ns, +2.872 ns
   * - sign-off: hold WNS
     - +0.001 ns, met at every corner and in both modes
   * - floorplan check
     - passed

The route does not close. The router's markers gather round gap 2-3 of both
rows, where the builder's box meets the gaps, and in channel B of column 4
(records r70, r71). The setup miss at the slow corner is the half-cycle
packer path from ``buf_bank2`` to ``code_table1``, on read wires that detour
round those places (estimate, typical-only SRAM model).

The routed layout's picture is ``doc/images/henc_route.png``; ``make
route-picture`` draws it from the final DEF, and ``make picture groute``
draws the placed layout and the congestion map of the current settings.
