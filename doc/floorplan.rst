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

.. list-table:: Outline of run r13
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 497,757 um2
   * - macros (10 x 479.78 x 397.5 um)
     - 1,907,126 um2
   * - outline area
     - 1,907,126 + 497,757 / 0.45 = 3,013,253 um2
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
or two. The rows hang from the north edge: the north row's top edge lies
about 8 um below the die edge (10.8 um in r13 once the top edge is snapped
0.8 um above a multiple of 6.9 um), then channel A, the middle row, channel B
and the south row, whose bottom edge leaves channel S above the south edge.

.. list-table:: Slots
   :header-rows: 1

   * - row
     - column 1 (west)
     - column 2
     - column 3
     - column 4 (east)
   * - north
     - ``buf_bank0`` R0
     - ``buf_bank1`` MY
     - ``buf_bank2`` R0
     - ``buf_bank3`` MY
   * - middle
     - ``hist_bank0`` MY
     - ``hist_bank1`` MY
     - ``code_table0`` R0
     - ``code_table1`` R0
   * - south
     - ``build_scratch`` MY
     - open
     - open
     - ``table_cache`` R0

Each orientation is taken from the macro's LEF and the pins that the netlist
uses. A pin counts as used when its net reaches another pin and no tie cell
drives it. Only R0, MX and MY are allowed, so that the met4 sides of the
supply ring stay vertical under the met5 straps.

* Vertically, the edge with more used pins faces the channel to the south.
  Every macro uses more pins on its bottom edge (port 0 data, mask, clock and
  most address bits) than on its top edge, so no macro is flipped in X. The
  north row's tied-off port 1 edge faces the die edge.
* Sideways, the side with more used pins (port 0 address, ``csb0`` and
  ``web0``, on the LEF's west side) follows a rule for each row. The north
  row alternates as the plan asks: the banks of columns 1 and 3 stay R0 and
  those of columns 2 and 4 are MY, so the heavier sides face the margins and
  the centre gap, and gaps 1-2 and 3-4 take only the banks' unused port 1
  sides. In the middle and south rows every heavier side faces the centre of
  the die (MY in columns 1 and 2, R0 in columns 3 and 4), so that the code
  tables' lookup addresses and the south row's ports face the logic. r13
  compares the two rules.

``flow/check_macros.tcl`` stops the floorplan stage on a macro that is not
fixed, is turned otherwise, leaves the die, lies off the manufacturing grid
or overlaps another.

Channels and gaps
-----------------

Macros block met1 to met4, so every signal runs in the channels and gaps.
Along a channel, met3 (0.68 um pitch) and a fifth of met1 (0.34 um pitch,
the rest taken by the cells) carry the wires; along a gap, met2 (0.46 um) and
met4 (0.92 um). With 70% of the free tracks usable, a channel offers 1.44
tracks per micron of height and a gap 2.28 per micron of width.

Each width is set from the signals that cross its worst column cut (for a
channel) or the middle row (for a gap), measured on a placed design by
``scripts/cut_tracks.py``, plus the rows of cells that live in the channel.
The free height and width are then shared out in proportion, since the
outline is fixed. The counts in ``flow/floorplan.toml`` come from r05b.

.. list-table:: Channels in r13
   :header-rows: 1

   * - channel
     - signals (r05b)
     - cell rows
     - needed
     - given
     - signals measured in r13
     - tracks given
   * - A, north of the middle row
     - 214
     - 6
     - 164.8 um
     - 64.8 um
     - 197
     - 93
   * - B, north of the south row
     - 252
     - 6
     - 191.2 um
     - 78.6 um
     - 199
     - 113
   * - S, along the south edge
     - 92
     - 3
     - 72.0 um
     - 24.2 um
     - 61
     - 35

.. list-table:: Gaps in r13 (signals through the middle row)
   :header-rows: 1

   * - gap
     - signals (r05b)
     - needed
     - given
     - signals measured in r13
     - tracks given
   * - west margin
     - 169
     - 74.0 um
     - 55.0 um
     - 144
     - 125
   * - 1-2
     - 128
     - 56.1 um
     - 41.7 um
     - 108
     - 96
   * - 2-3
     - 222
     - 97.3 um
     - 72.3 um
     - 159
     - 165
   * - 3-4
     - 240
     - 105.1 um
     - 78.2 um
     - 357
     - 178
   * - east margin
     - 97
     - 42.5 um
     - 31.6 um
     - 1
     - 72

The outline leaves 178 um of height for the three channels and the north
strip, against about 430 um that the counts ask for, and 279 um of width for
the gaps and margins against about 375 um. No gap or margin is made narrower
than 16 um, so that its rows stay long enough for taps. The plan's first
budget (channel A 50 um, B 40 um, S 25 um, gaps of 30 um) had no spare height
either. The global route of r13 shows the shortfall: an overflow of 52,211,
concentrated in channels A and B and in gap 3-4 beside the code tables (see
the congestion map below). Sharing the height out again from later counts
(r10, r11) moved the overflow from one channel to the other and made it
larger. The layout does not route
as it stands, and the remedies lie outside this page's settings: fewer
signals between the rows, less logic, or more room than the locked outline
and layers give.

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
  unit's cells at a density of 0.72. Other cells may share them. In r13 the
  builder's box is 537 to 1,170 um and the packer's 1,457 to 1,684 um, both
  from the south edge to the middle row.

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
     - span in r13
   * - literal input
     - ``clk``, ``rst_n``, ``lit_*``
     - west, facing channel A
     - 897.8 to 962.6 um
   * - compressed output
     - ``out_*``
     - east, facing channel B
     - 421.7 to 500.3 um
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - south, east half of the centre
     - 1,092.3 to 1,608.2 um
   * - test
     - ``scan_*``, ``test_mode``
     - south, west half of the centre
     - 576.4 to 1,092.3 um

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
earlier. In r13 the ``clk`` chains hold 1,342 or 1,343 flops and the ``hclk``
chain 51.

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
   * - ``make picture``
     - picture of the placed layout
   * - ``make check``
     - the placed design against this page
   * - ``make eqcheck``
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

.. list-table:: Figures of r13 (ss_100C_1v60, 5% OCV, ideal clocks, RTL of commit 31cd64e)
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 41,369 (10,788 registers)
   * - setup WNS, TNS after placement
     - +0.20 ns, 0
   * - hold WNS after placement
     - +0.26 ns
   * - setup WNS, TNS at global route
     - -0.98 ns, -12.98 ns
   * - global route overflow
     - 52,211 (60.2% of the routing resource in use)
   * - equivalence of the placed netlist with the RTL
     - proved (``scan_en`` at 0)
   * - early sign-off on the placed DEF
     - lock, placement, constrained, sdc and exceptions pass

After placement every clock path meets its setup with room; the worst lie in
the scorer's products and costs (``u_engine.u_scorer.product0[3][0]`` to
``cost[3][15]``, 18 logic cells, +0.20 ns). At global route the longer wires
round the congestion show these paths:

.. list-table:: Worst setup paths at global route in r13
   :header-rows: 1

   * - start
     - end
     - logic cells
     - slack
   * - ``u_buffer.buf_bank0.u_macro/dout0`` (falling edge)
     - ``u_packer.u_lookup.code_table1.u_macro/addr0``
     - 5
     - -0.98 ns
   * - ``u_engine.phase[0]``
     - ``u_engine.u_builder.build_scratch.u_macro``
     - 31
     - -0.68 ns
   * - ``u_engine.data_index[0]``
     - ``u_engine.u_expander.length_count[6][8]``
     - 24
     - -0.59 ns

The first is the packer path: ``buf_bank0`` in the north-west corner drives
the address of ``code_table1`` in the east column across the macro field in
half a cycle, and most of it is buffered wire. It rests on the macro's
typical-only Liberty and is an estimate.

The layout picture is ``build/henc/henc_place.png`` and the congestion map
``build/henc/congestion.png``, both of r13.
