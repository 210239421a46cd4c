Floorplan
=========

Further-HENC is laid out as one flat block on sky130hd. Ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros stand in three rows of four
columns, and the logic lives in the channels between the rows, in the gaps
between the columns and in the open centre of the south row. This page
derives the outline, the macro places, the channel and gap widths, the pins,
the supply grid and the scan chains, and tells you how to rebuild and check
them. Figures name the run of ``runs/`` that produced them. Every figure on an
SRAM path rests on the macro's typical-only Liberty and is an estimate.

Outline
-------

The outline is a rectangle of 1.6:1, wide along the data flow from west to
east. Its area is the macro area plus the standard-cell area of the scan
netlist at 45% utilization, where the scan netlist is the synthesized netlist
with every flop counted at the area of its scan twin. The floorplan script
measures both from the netlist, so the outline follows the design until the
RTL is frozen.

.. list-table:: Outline of run r32b (RTL of commit c3a82a1)
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 497,797 um2
   * - macros (10 x 479.78 x 397.5 um)
     - 1,907,126 um2
   * - outline area
     - 1,907,126 + 497,797 / 0.45 = 3,013,342 um2
   * - height, on the 2.72 um row grid
     - 1,370.88 um
   * - width, on the 0.46 um site grid
     - 2,197.88 um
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

.. list-table:: Slots
   :header-rows: 1

   * - row
     - column 1 (west)
     - column 2
     - column 3
     - column 4 (east)
   * - north
     - ``buf_bank1`` R0
     - ``buf_bank2`` MY
     - ``buf_bank0`` R0
     - ``buf_bank3`` MY
   * - middle
     - ``hist_bank0`` MX
     - ``hist_bank1`` MX
     - ``code_table0`` R0
     - ``code_table1`` R0
   * - south
     - ``build_scratch`` MY
     - open
     - open
     - ``table_cache`` MX

The buffer banks stand in the order 1, 2, 0, 3 from west to east. The read
select is a chain of one stage per bank in that order
(``henc_buffer_select_stage``, kept apart in synthesis), so a single 32-bit
bus runs east along channel A. The plan's order sent bank 0's read data the
whole way east (44 to 63 read signals at the centre cut against 20 to 31,
record r30). ``make cuts`` shows the read data at each cut.

Each orientation is taken from the macro's LEF and the pins that the netlist
uses. A pin counts as used when its net reaches another pin and no tie cell
drives it. Only R0, MX and MY are allowed, so that the met4 sides of the
supply ring stay vertical under the met5 straps.

* Vertically, the edge with more used pins faces south unless the slot
  names north in ``[facing]``. The buffer banks and the code tables face
  south. The table cache faces north, so that its port 0 (70 used pins)
  meets channel B and the logic, and only its port 1 read data meet
  channel S. The histogram banks face north too: their port 1 read data,
  which the builder and the header take, meet channel B, and their writes
  and addresses meet channel A beside the intake.
* Sideways, the side with more used pins (port 0 address, ``csb0`` and
  ``web0``, on the LEF's west side) follows a rule for each row. The north
  row alternates: the banks of columns 1 and 3 stay R0 and those of columns
  2 and 4 are MY, so gaps 1-2 and 3-4 take only the banks' unused port 1
  sides. In the middle and south rows every heavier side faces the centre
  of the die. Where the vertical choice and the sideways rule would need a
  turn of 180 degrees, the vertical choice wins (the histogram banks keep
  their address sides to the west).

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
channel) or the middle row (for a gap), plus the rows of cells that live in
the channel. The counts come from a global route: ``make cuts``
(``scripts/cut_nets.py``) reads the route guides, joins each buffer tree into
one signal and names the units and SRAM pins at its ends, at each cut.
The free height and width are then shared out in proportion, since the
outline is fixed, and no gap or margin is made narrower than 16 um. The
counts in ``flow/floorplan.toml`` come from r30h.

.. list-table:: Channels in r32b
   :header-rows: 1

   * - channel
     - signals (r30h)
     - cell rows (r30h)
     - needed
     - given
     - signals at the worst cut in r32b
     - tracks given
   * - A, north of the middle row
     - 231
     - 9.5
     - 186.1 um
     - 71.7 um
     - 238
     - 103
   * - B, north of the south row
     - 280
     - 16.8
     - 240.0 um
     - 85.5 um
     - 284
     - 123
   * - S, along the south edge
     - 54
     - 4.8
     - 50.5 um
     - 17.3 um
     - 58
     - 25

.. list-table:: Gaps in r32b (signals through the middle row)
   :header-rows: 1

   * - gap
     - signals (r30h)
     - given
     - signals in r32b
     - tracks given
   * - west margin
     - 2
     - 15.6 um
     - 2
     - 36
   * - 1-2
     - 145
     - 83.3 um
     - 147
     - 190
   * - 2-3
     - 100
     - 57.5 um
     - 110
     - 131
   * - 3-4
     - 185
     - 106.3 um
     - 211
     - 243
   * - east margin
     - 1
     - 16.1 um
     - 1
     - 37

The outline leaves 174.5 um of height for the three channels against about
477 um that the counts ask for, so the channels still overflow. In r32b
channel A's worst cut carries 113 nets of the histogram (its two 256-bit
presence maps, with their byte decoders and read multiplexers, spread along
the channel), bank 1's read data and the buffer's write bus. Channel B's
worst cut, where gap 3-4 opens into it, carries the scorer, the cache and
expander logic, ``code_table1``'s port 0 read data, the output words and the
canonical codes. Boxing a unit into a region made the overflow worse in
every trial (record r30), because the south centre is already full.

Keep-outs and regions
---------------------

* A halo of 2 um round every macro has no rows, which keeps the pin edges
  free for pin access.
* The north strip has no rows. It is too low for taps, and it lies over the
  north row's tied-off edge.
* A soft blockage covers each gap that only light macro sides face, which
  leaves gaps 1-2 and 3-4 of the north row. Logic stays out of them, since
  they serve as routes; the buffers of repair may still go there.
* The builder and the packer have regions in the open south centre, filled
  from its west end (builder) and east end (packer), each sized for the
  unit's cells at a density of 0.72. Other cells may share them. In r32b the
  builder's box is 497 to 1,129 um and the packer's 1,472 to 1,700 um, both
  from the south edge to the middle row.
* Global placement aims at a density of 0.70 (``PLACE_DENSITY``). At 0.55
  the placer spread the engine's cells along the channels (10.4 rows of
  cells in channel A against 8.3 at 0.70), and their own nets then filled
  the channel tracks.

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
     - span in r32b
   * - literal input
     - ``clk``, ``rst_n``, ``lit_*``
     - west, facing channel A
     - 897.8 to 969.5 um
   * - compressed output
     - ``out_*``
     - east, facing channel B
     - 414.8 to 500.3 um
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - south, east half of the centre
     - 1,087.2 to 1,595.7 um
   * - test
     - ``scan_*``, ``test_mode``
     - south, west half of the centre
     - 578.7 to 1,087.2 um

Pins sit on met3 (west and east edges) and met2 (south edge), at least one
track apart. The floorplan stage stops on a port that no group names.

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
``hclk`` on the south edge beside the AHB pins. The SRAM clock pins are on the
``clk`` tree and are to be balanced with the flops, because the buffer and
code-table reads are half-cycle paths. The RTL's clock gates
(``sky130_fd_sc_hd__sdlclkp``) are kept as instantiated; synthesis infers no
more, since an inferred gate would lack the scan enable. No clock tree is
built in this pass, and all slacks below use ideal clocks.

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

A stage runs again only when the content of one of its inputs changes. Each
layout stage stops on a constraint that matches nothing, a delay without a
clock, an unconstrained endpoint, an unclocked register, an illegal macro or
an unconnected supply. ``scripts/check_floorplan.py`` holds the placed DEF to
the outline and aspect, the macro places and orientations, the halos and the
empty north strip, the pin sides, the routing and supply layers, and the
chains, which it traces from each ``scan_in`` to its ``scan_out``.

Results
-------

.. list-table:: Figures of r32b (ss_100C_1v60, 5% OCV, ideal clocks, RTL of commit c3a82a1)
   :header-rows: 1

   * - figure
     - value
   * - cells in the survey after synthesis
     - 41,462 (10,797 registers)
   * - setup WNS, TNS after placement
     - +0.31 ns, 0
   * - hold WNS after placement
     - +0.36 ns
   * - setup WNS, TNS at global route
     - -0.45 ns, -3.54 ns
   * - global route overflow
     - 30,019 (54.8% of the routing resource in use)
   * - floorplan check
     - passed
   * - equivalence and early sign-off
     - not run on this layout

The same netlist with the settings of r13 routed with an overflow of 66,419
and a WNS of -1.30 ns (r32a). After placement every clock path meets its
setup with room; the worst lie in the scorer's products and costs
(``u_engine.u_scorer.product1[0][0]`` to ``cost[0][15]``, 19 logic cells,
+0.31 ns). At global route the longer wires round the congestion show these
paths:

.. list-table:: Worst setup paths at global route in r32b
   :header-rows: 1

   * - start
     - end
     - logic cells
     - slack
   * - ``u_engine.index[8]``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - 26
     - -0.45 ns
   * - ``u_engine.u_hist.read_bank``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - 30
     - -0.44 ns
   * - ``u_buffer.buf_bank1.u_macro/dout0`` (falling edge)
     - ``u_packer.u_lookup.code_table0.u_macro``
     - 5
     - -0.43 ns

The third is the packer path, from the buffer bank in the north-west corner
to the code table's address in half a cycle, and most of it is buffered
wire. It rests on the macro's typical-only Liberty and is an estimate.

The layout picture is ``build/henc/henc_place.png`` and the congestion map
``build/henc/congestion.png``; ``make picture groute`` draws both for the
current settings.
