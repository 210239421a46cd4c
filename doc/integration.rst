Integration notes
=================

Further-HENC is delivered as one hard block, ``henc``, of 2,197.88 x
1,370.88 um on sky130hd, with ten ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros inside. This page tells you how to place, connect, supply and time it
at the chip top. The ports, the coded stream and the registers are given in
the Further-HENC interface document. The block to integrate is release 1.6,
a new layout of the whole block that its release run r131 signs off in both
speed grades. Figures of the layout are those of r131 unless they name
another run.

Release 1.6 keeps the register map of release 1.4.1, ``STATUS`` at 0x030
included, and ``REVISION`` reads 0x00010600 (Further-HENC specification,
Release 1.6). Like release 1.5 it keeps ``MODE``, the counters and the
register handshake through a bus reset alone, and it also takes no address
phase from the moment ``hresetn`` falls, one that your master still drives
after the fall included (Further-HENC specification, Resets of the register
handshake). The ports, the port budgets, the minimum reset lengths, the
outline, the pins and their order, the supply grid and the abstract are
those of release 1.4 to 1.5 (``make abstract-check``), so you integrate it
exactly as those releases. Release 1.5 stays rebuildable from commit
4097e69, whose release run r128 signed it off, and release 1.4.1, a
metal-only ECO on release 1.4's layout, from commit a0696de (r124).

From release 1.4 on, the block is one layout sold in two speed grades: the
80 MHz product and a 90 MHz grade (Further-HENC specification, Release
1.4). The GDS, the
abstract, the netlist and the parasitics are the same for both, and each
grade has its own constraints and timing views (Views). In release 1.4
``REVISION`` at 0x00C reads 0x00010400 (major 1, minor 4, patch 0) in both.
Release 1.4 stays rebuildable from commit d7f2a01. The outline,
the pins and their order, the supply grid, the ten SRAMs and the port
budgets of the product are those of release 1.3 and 1.2, and the abstract
is equal to that of release 1.2, which is equal to that of release 1.1.1.
The 90 MHz grade keeps every budget of the product but the core clock's
period, and the literal port keeps the match stage's 8.1 ns each way.

Release 1.3 was a new layout of the whole block that added ``REVISION``
(0x00010300), a new plan of spare cells and a clock tree rebuilt for less
power (design review row R11-1). It was signed off in release run r115 and
stays rebuildable from commit 245f102.

Release 1.2.1 was a metal-only ECO on the routed layout of release 1.2 that
added ``REVISION`` (0x00010201) from spare gates. The sign-off's electrical
check failed on the long wires from seven read data bits to spares 220 to
350 um away, so release 1.2.1 was never signed off and is not to be
integrated (record r109, release run r110). Its scripts are no longer part
of the project and stay in commit d2a9601. Release 1.2 is a new layout of
the RTL in which each SRAM port is clocked only in the cycles that access it
(Further-HENC specification, SRAM port clocks). Release 1.1.1 was a
metal-only ECO on the layout of release 1.1. Its scripts, RTL patch and
sign-off configuration stay in commit 91c0316.

Pins
----

Every pin lies on the die edge, on exactly the layer and rectangle that it
has in the abstract of release 1.1.1 (release run r103). The spans are those
of the floorplan of the two rows of turned macros (record r80).

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - span
   * - literal input
     - ``clk``, ``rst_n``, ``lit_*``
     - west, facing the centre strip
     - met3
     - y 625.4 to 745.4 um
   * - compressed output
     - ``out_*``
     - east, facing the centre strip
     - met3
     - y 625.4 to 745.4 um
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - south, under gap 2-3 of the south row
     - met2
     - x 852.4 to 907.1 um
   * - test
     - ``scan_*``, ``test_mode``
     - south, under gap 3-4 of the south row
     - met2
     - x 1,304.6 to 1,345.0 um

Pins are at least one track apart. Reach each pin from outside the block on
its own layer. Every input pin and every output pin has its buffer beside
it, and each clock pin a ``clkbuf_16``.

``make abstract-check`` compares the abstract LEF of ``make views`` with a
summary of the abstract of release 1.1.1: the outline, every pin with its
order along each edge and its shapes, and the obstructions by layer. It
reads the pins' antenna statements without comparing them. It fails on any
difference, so an abstract that passes it can replace that of release 1.1.1
at the top without other change.

Supply
------

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``, 1.6 um
wide, across the whole die and over the macros. They come in two pairs a
pitch of 55.165 um, each pair 3.4 um from centre to centre: ``VSS`` at
6.46 um and ``VDD`` at 9.86 um, then ``VDD`` at 37.06 um and ``VSS`` at
40.46 um, counted from the die's south edge to the strap's centre, and again
every 55.165 um. Each pair lies on the met4 sides of the turned SRAM rings of
both rows, which run along the rows. Your met5 grid runs the same way over
the block, so it must copy this pattern exactly and join the straps along
their length. Inside the block the straps feed met4 straps over the logic,
the met1 rails of the rows and the SRAM rings. The block has a single supply
domain.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop inside the block, from the straps to the cells
     - 0.019% on VDD and 0.026% on VSS with the straps as ideal supplies
       (estimate, typical-only SRAM model); 0.030% at 90 MHz with each SRAM
       at 4.5 mW
     - release run of release 1.4
   * - limit for that drop
     - 3% per rail, each SRAM counted at 4 mW
     - specification
   * - power on the workload
     - 83.42 mW at 80 MHz (estimate, against a goal of at most 85.0 mW):
       SRAMs 49.35, clock tree 15.95, flip-flops 10.56, other logic 7.56;
       93.77 mW at 90 MHz (goal 95.6 mW): SRAMs 55.51, clock tree 17.93,
       flip-flops 11.86, other logic 8.47
     - release run of release 1.4
   * - power on the workload, earlier releases
     - 84.40 mW in release 1.3 (r115), 87.02 mW in release 1.2.1 (r110),
       86.99 mW in release 1.2 (r106),
       98.3 mW in release 1.1.1 and 104.6 mW in release 1.1 (estimates)
     - release runs r115, r110, r106 and r103

Budget your grid so that its drop to the straps and the block's own share
stay within the chip's allowance together. The block's share, measured from
ideal straps, is at most 3% under its limit. Your grid's drop to the straps
adds to it.

Keep-outs and routing layers
----------------------------

The block routes its signals on met1 to met4 and its supply on met4 and
met5. The abstract shows every layer that the block uses as taken over the
whole outline, so you route nothing across the block and connect only at
its pins and straps. The rows stop two sites short of the west and east
edges, so no met1 rail reaches those edges.

Clocks
------

Each clock has one tree inside the block, driven by a ``clkbuf_16`` beside
its pin. The clock gates of each register group are copied so that every
copy drives one cluster of at most 8 registers. Each SRAM port in use is
clocked through a clock gate of its own, which opens only in the cycles that
access the port. The gate is a leaf of the ``clk`` tree beside the macro and
is fed from the level of the tree that puts the SRAM with the registers. The
four buffer banks' ``clk1`` pins, whose ports take no access, are tied low.
The port budgets below are counted from the mean arrival of the clock at the
block's registers, so add the insertion delay when you time the ports at
the top.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - insertion delay, mean at the registers
     - run
   * - ``clk``
     - 80 MHz in the product, 90 MHz (11.111 ns) in the faster grade, 375 ps setup uncertainty
     - 20 MHz
     - 3.479 ns (3.226 to 3.677 ns) at ss_100C_1v60 and 1.295 ns (1.205 to
       1.373 ns) at ff_n40C_1v95; the SRAM clock pins in use arrive at
       3.410 to 3.562 ns and 1.257 to 1.311 ns, within the registers' range
     - ``make clock-tree`` on the sign-off's extracted wires, release run
   * - ``hclk``
     - 50 MHz, 600 ps setup uncertainty
     - 20 MHz
     - 1.217 ns (1.201 to 1.241 ns) at ss_100C_1v60 and 0.458 ns (0.452
       to 0.467 ns) at ff_n40C_1v95
     - ``make clock-tree`` on the sign-off's extracted wires, release run

The slew at every clock pin is at most 121.7 ps at
tt_025C_1v80, against the block's own margin of 135 ps and the sign-off's
150 ps, and every other pin of the trees is held to 150 ps at tt. The
transition at the clock ports comes from the ``sky130_fd_sc_hd__buf_4`` that
the constraints assume as their driver, so it is listed but not judged
inside the block. The rows beside the trees are filled with decoupling cells
(Further-HENC floorplan document, Decoupling and fill).

The SRAM port gates change no clock and no budget at the ports. They remove
the SRAMs' clock edges in the cycles without an access. The SRAM's Liberty
view charges 9.59 pJ on every edge of a port clock, selected or not, so the
SRAMs' power falls with the share of idle cycles.

``clk`` and ``hclk`` are asynchronous. The only crossings inside the block
are the register handshake and the resets, which the block's own
constraints cover. Every port is timed against one of the two clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``rst_n``
     - asynchronous, active low
     - through a two-flop synchronizer in ``clk``; the bus side samples the
       core reset through two ``hclk`` stages that have no reset
     - 16 ``clk`` and 10 ``hclk`` cycles
   * - ``hresetn``
     - asynchronous, active low
     - through a two-flop synchronizer in ``hclk``; the bus reset reaches
       nothing in ``clk``
     - 16 ``clk`` and 10 ``hclk`` cycles

The two resets are independent, and the interface document gives what each
does alone. Inside the block each synchronized reset reaches its
flip-flops through a planned tree in which every load lies at the same
depth (Further-HENC floorplan document, Reset distribution). On the release
layout the core reset reaches its 1,485 reset pins within
0.457 ns of each other at ss (release run r133, ``make reset-trees``,
extracted wires, release edge). The bar is 0.5 ns. The bus reset reaches
the two gates with which it holds off the bus slave's decode and write
launch 0.502 ns at ss and 0.181 ns at ff before its first reset pin. The tree of release 1.2
spread over 0.473 ns (r106) and that of release 1.1.1 over 1.901 ns (r103).
Removal and recovery inside the block are timed by the sign-off.

Test
----

Scan is full and mux-D, with chains 0 to 7 on ``clk`` and chain 8 on
``hclk``. In the final netlist of the release run the ``clk`` chains hold
1,151 or 1,152 flip-flops each and the ``hclk`` chain
51. ``make scan-sim`` shifts all nine chains of that
netlist at the 50 ns shift period. Hold ``scan_en`` and ``test_mode`` low in
functional operation. ``scan_en`` forces every SRAM chip select inactive and
every clock gate of the register groups open. The SRAM port gates stay shut
in shift, so the SRAMs take no clock edge while the chains shift. With
``test_mode`` high both reset pins reach the flip-flops directly, so hold
them steady while the chains shift.

Spare cells
-----------

The layout carries clusters of spare cells, so that a later functional
change can be made in metal alone (Further-HENC floorplan document, Spare
cells). The release layout holds 614 spare cells: 570 gates and 44 ties in
20 clusters, all in the centre strip and none in the gaps between the
macros. Each
set holds two ``nand2_2``, two ``nor2_2``, two ``inv_2``, three ``mux2_2``,
one ``a21oi_2``, one ``o21ai_2`` and one ``buf_2``, all of the
``sky130_fd_sc_hd`` library, and each cluster adds one scan flop
``sdfxtp_1`` and one ``buf_8``. The clusters are placed in three ways:

* one or more for each unit, with at least 1% of the unit's cells in whole
  sets
* ``bus1`` at the bus slave's 32 read data registers, with five sets and
  two more ``buf_8`` (15 ``mux2``, 10 ``nand2``, 10 ``nor2``, 10 ``inv``
  and 3 ``buf_8``)
* one set beside each register that drives an output port and has no other
  spare gate within 120 um (``port1`` and on)

Every input of a set is held low by the set's own ``conb_1``, the spare
flop's clock included, and every output is open. Each name begins with
``spare_`` and the cluster, for example ``spare_builder2_nand2_3`` and its
tie ``spare_builder2_tie_1``. The cells are fixed in place and marked do
not touch in the database, and the block's cell counts include them. ``make
spare-reach`` judges their reach from the read data and port registers on
the release layout (release run r133: at least 15, 10, 10, 10 and 3 free
spares of the asked kinds within 150 um of every read data register, the
asked figures, every port register within 109.1 um of a cluster, every unit at
1.16% or more, and release 1.2.1's 23 patch gates on distinct free spares
within 60.7 um). Release 1.6 uses no spare.

To use a spare gate in a metal-only ECO, you take it from the cluster
nearest the logic that changes, clear the do-not-touch mark on the gate and
on its set's tie net, move the inputs that you need from the tie net to
their new nets, and connect the output. Unused inputs stay on the tie. No
cell is added or moved, so the base layers stay as they are. A spare flop
also needs its ``CLK`` moved from the tie to a leaf net of its clock tree.
It is on no scan chain, so it stays outside scan test unless the change
also puts it on a chain.

REVISION patch field
~~~~~~~~~~~~~~~~~~~~

A metal-only release sets the patch field of ``REVISION`` (bits 7:0)
without a spare gate. Each patch bit N comes from a tie cell of its own,
``u_control.u_slave.g_patch[N].u_tie`` (``sky130_fd_sc_hd__conb_1``),
which stands beside the bit's read data register
``u_control.u_slave.ahb_hrdata[N]``. Release 1.6 takes the low output of
every tie, so the field reads 0. To set bit N, clear the do-not-touch mark
on the two output nets of tie N and move the input that its low net reaches
onto its high net. Any patch value can be made this way. The major and
minor fields are constants of the RTL and need spare gates to change. No
check of the sign-off sees the ties; ``make spare-reach`` measures their
distance from their registers (Open items).

Port budgets
------------

Each figure is the time that the block's constraints give to the top,
outside the block, on that port. The reset row is the block's own path from
the pin to its synchronizers instead. The block was built with a
``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every output,
and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - functional, 80 MHz product
     - functional, 90 MHz grade
     - scan shift (50 ns)
   * - ``lit_*`` in and ``lit_ready`` out
     - 8.125 ns of 12.5 ns (65%) each way
     - 8.1 ns of 11.111 ns each way
     - 20 ns (40%) each way
   * - ``out_*`` in and out
     - 5.0 ns of 12.5 ns each way
     - 5.0 ns of 11.111 ns each way
     - 20 ns each way
   * - ``ahb_*`` in and out
     - 9.0 ns of 20 ns each way
     - 9.0 ns of 20 ns each way
     - 20 ns each way
   * - ``scan_in`` and ``scan_out``, chains 0 to 7
     - 5.0 ns of 12.5 ns (40%)
     - 4.444 ns of 11.111 ns (40%)
     - 20 ns
   * - ``scan_in[8]`` and ``scan_out[8]``
     - 8.0 ns of 20 ns (40%)
     - 8.0 ns of 20 ns (40%)
     - 20 ns
   * - ``rst_n`` and ``hresetn`` to the synchronizers
     - at most 12.5 ns, no hold
     - at most 11.111 ns, no hold
     - at most 20 ns, no hold
   * - ``scan_en``, ``test_mode``
     - held low
     - held low
     - held high

The literal ports give the top 65% of the product's cycle, because the
match stage drives the literals from an unregistered select and samples
``lit_ready`` late. That logic is the same in the 90 MHz grade, so the top
keeps its 8.1 ns there and the block's side shrinks from about 4.4 ns to
3.0 ns. ``lit_ready`` comes straight from a flip-flop, and every literal pin
reaches its first register through a select between values that the intake
computed a cycle ahead. The match stage must raise ``lit_end_next`` on
the beat before every ending beat, or the header latency bound is lost for
that block.

Memory list
-----------

The chip's technology set-up must use the same memory list as the block.
``scripts/memory_list.py`` makes a run-time copy of the kit's SRAM views
without the withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8``, gives every
SRAM input pin an antenna gate area of 0.06 um2 in the LEF, and drops the
0.04 ns slew limit on the address and mask pins from the Liberty view.
Synthesis knows only the memories on that list, so any instance of the
withdrawn shape stops it. ``make memory-case``, which ``make ci`` runs,
shows this (run r75). The block holds only 256x32 instances.

Views
-----

``make views`` builds every view from the final layout of the release in
``build/henc`` into ``build/henc/views``, and ``make views-check`` reads each one back in a
clean session. The GDS, the abstract, the netlist and the SPEF serve both
speed grades. Take the SDC and Liberty files of your chip's grade: the
``henc_*`` files for the 80 MHz product and the ``henc90_*`` files for the
90 MHz grade. The two sets differ in the core clock's period and the literal
port's budget alone. The figures in this section come from those two targets on
the layout of the release run, unless they name an earlier release.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
   * - GDS
     - ``henc.gds``
     - the final DEF merged with the cells' and the SRAMs' own layouts
   * - LEF abstract
     - ``henc.lef``
     - written by the router from the final database, with every used layer
       shown as taken, and compared with that of release 1.1.1 by ``make
       abstract-check`` (Pins)
   * - netlist
     - ``henc.v``, and ``henc_pg.v`` with the supply connections of every
       cell
     - written by the router from the final database, with the scan chains
   * - SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``henc_CORNER.spef``
     - extracted from the final DEF by the sign-off's extractor (OpenROAD),
       with the sign-off's settings: the corner's RC rules (max, nom and
       min), cut resistances of 9.3, 4.5, 3.41, 3.41 and 0.38 ohm for
       ``mcon`` and ``via`` to ``via4``, a merge resistance of 50 ohm and a
       coupling threshold of 0.1 fF
   * - SDC by mode and corner, 80 MHz product
     - ``henc_func_CORNER.sdc``, ``henc_shift_CORNER.sdc``
     - the product's constraints (``constraints/``) with every port delay
       written out as a number for that corner (see below)
   * - SDC by mode and corner, 90 MHz grade
     - ``henc90_func_CORNER.sdc``, ``henc90_shift_CORNER.sdc``
     - the grade's constraints (``constraints90/``), written the same way
   * - Liberty view at each corner, 80 MHz product
     - ``henc_CORNER.lib``
     - the timing model, written by the router from the corner's SPEF and
       functional SDC without the port drivers, which your top supplies,
       one corner to a session
   * - Liberty view at each corner, 90 MHz grade
     - ``henc90_CORNER.lib``
     - the same from the grade's functional SDC

The timing views read the SRAM's Liberty view of the kit, as the sign-off
does. It has typical figures only, so every figure on an SRAM path is an
estimate.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

Each SDC file reads on its own and sources nothing. The block's constraints
count every port budget from the mean arrival of the clock at the block's
registers, which the sign-off's SDC procedures measure on the layout. The
views write that arrival into each port delay, so you need one file for
each mode and corner. The arrival at ss is well over twice the arrival at
ff.

The sign-off measures from the register nearest the mean, and the timer
takes that register's late arrival for a maximum delay and its early
arrival for a minimum delay. The views add the same two numbers to the
budgets, so that an input delay is the budget plus the arrival and an
output delay is the budget less the arrival. A comment above the delays of
each clock names the mean, the register and both arrivals. The figures are
the same in both modes.

``make views-check`` fails on an SDC file that holds a ``source`` line, a
call of the sign-off's procedures or a port delay that is not a number. It
then reads each file in a timer session in which ``source`` stops the read,
so a file that needs anything outside itself fails there too.

Timing of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` times the netlist on its own SPEF with each mode's SDC
at each corner. In release run r133 the views of both grades give the
sign-off's worst setup and hold slack at every corner and in both modes
within 1 ps (+0.971 and +0.206 ns of setup at ss, +0.100 ns of hold at ff). Every figure on a path with an SRAM on it is
an estimate.

The views of release 1.0 were extracted by the router's own extractor and
gave +0.075 ns of setup at ss where the sign-off gives +0.275 ns (tt +2.206
and ff +2.882 ns, hold +0.483, +0.196 and +0.100 ns). On the layout of
release 1.0 that extractor gives 7.7% more capacitance and 4.7% less
resistance than the sign-off's, and the difference varies from net to net.
On the worst path at ss, from the read data of buffer bank 1 to the port 1
address of code table 1, it made the data path slower and the capturing
clock faster.

.. list-table:: Worst path at ss, release 1.0 views against the sign-off (ns)
   :header-rows: 1

   * - stage
     - sign-off
     - views of release 1.0
     - difference
   * - launch clock to ``clk0`` of buffer bank 1 (falling edge)
     - 9.292
     - 9.261
     - -0.031
   * - ``clk0`` to ``addr1[3]`` of code table 1
     - 5.600
     - 5.734
     - +0.134
   * - capture clock to ``clk1`` of code table 1
     - 15.551
     - 15.455
     - -0.096
   * - slack
     - +0.275
     - +0.075
     - -0.200

The data path lost 0.176 ns on the three buffers after the select of buffer
bank 3 and the gate that they feed, and won some back elsewhere. About half
of the clock's 0.096 ns lies on the last two buffers before the code table's
clock pin. The same netlist and SDC on the
sign-off's SPEF gave +0.275 ns, and the router's extractor with the
sign-off's cut resistances, merge resistance and coupling threshold still
gave +0.075 ns. The extractor alone made the difference, and the netlist,
the SRAM's timing arcs, the derates and the clock arrivals played no part.

Use the sign-off's figures of the release run for the block's inside,
which the views reproduce. At the top, time the block from its Liberty
views, which hold the port arcs and carry no path inside the block. The
inside figures assume a ``sky130_fd_sc_hd__buf_4`` driving ``clk``, as the
block's constraints do. The paths from a buffer bank's read data to a code
table's address, such as from buffer bank 1 to the port 1 address of code
table 1 (+0.331 ns at ss in release 1.1.1, r103), are half-cycle paths from
an SRAM read on the falling edge to an SRAM input on the rising edge, so
they depend on the clock's duty cycle at the pin. With an ideal edge at
``clk`` and no driver, the netlist on its SPEF gave +0.210 ns at ss in place
of +0.275 ns on the layout of release 1.0. This was not measured on later
releases. If your clock at the pin differs from that of a ``buf_4``, time
the block with the netlist, SPEF and SDC at your clock's slew.

Each Liberty view was written in a session of its own corner. The check
compares the delay arcs of the three files (320 of 320 in each grade in
release run r133) and fails unless every arc is slowest at ss_100C_1v60 and
fastest at ff_n40C_1v95, so no view carries another corner's delays.

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer finds 1,479 drivers without
parasitics in each SPEF of release run r133 (1,452 in release 1.5). Each one drives nothing, and none carries a
signal, so no net lacks the parasitics that its timing needs. ``make
views-check`` sorts them by kind at every corner and fails if one of them
drives a load. The spare cells add to them, because every spare gate's
output and the high output of every spare tie have no net. The high output
of each ``REVISION`` patch tie has a net of its own without a load. The
table gives the counts of earlier releases. The views of release 1.0 had
484, the same views extracted as now on the layout of release 1.0 had 514,
and those of release 1.1 had 504. Release 1.1.1 used four more tie outputs,
which drove ``clk1``, and left the outputs of the eight clock buffers that
had fed those pins without a net.

.. list-table:: Drivers without parasitics, by kind
   :header-rows: 1

   * - kind
     - release 1.0, router's extractor
     - release 1.0, sign-off's extractor
     - release 1.1 (r100)
     - release 1.1.1 (r103)
     - release 1.2 (r106)
     - release 1.2.1 (r110)
     - release 1.3
     - release 1.4
     - release 1.4.1 (r124)
     - release 1.5 (r128)
     - release 1.6 (r133)
   * - tie cells: the unused output of each ``conb_1``, which has no net
     - 155
     - 155
     - 143
     - 139
     - 171
     - 171
     - 221
     - 289
     - 289
     - 210
     - 273
   * - other outputs without a net: load cells (``antload*``), buffers
       on tie cells and the spare gates, whose outputs drive nothing
     - 95
     - 95
     - 93
     - 101
     - 613
     - 590
     - 725
     - 1,013
     - 1,004
     - 968
     - 935
   * - nets without wire or load: SRAM read data that nothing reads,
       adder carries, and the 30 bus inputs that the block does not read
       (``ahb_htrans[0]``, ``ahb_hwdata[31:3]``)
     - 234
     - 264
     - 268
     - 268
     - 289
     - 289
     - 272
     - 273
     - 273
     - 274
     - 271
   * - nets that carry a signal
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The router's extractor wrote the 30 unread bus inputs with their pin
capacitance alone, and the sign-off's extractor leaves out a net without
wire.

Open items
----------

What remains open on the release layout is stated here. The README gives
the verdicts of the sign-off and of the project's own checks in the
release run.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - clock skew
     - ``clk`` skew at ss is 0.428 ns (0.519 ns in release 1.5, 0.499 ns
       in release 1.3, against that release's aim of 0.33 ns); setup and
       hold pass at every corner in both grades, and the port registers lie
       within 0.144 ns of the mean arrival
   * - ``REVISION`` patch ties
     - no check of the sign-off sees them; ``make spare-reach`` holds each
       within 50 um of its register (farthest 8.2 um in release run r133)
       with the output of its bit's expected value in use and the other
       free
   * - SRAM timing
     - every SRAM path rests on the macro's typical-only Liberty view and is
       an estimate, and so is the power of the SRAMs
   * - SRAM port gates
     - ``make sram-pins`` lists the setup and hold slack at each gate's
       enable without a limit of its own; the sign-off times the enables
       with the other paths
   * - clock ports
     - the transition at ``clk`` and ``hclk`` comes from the driver that the
       constraints assume and is listed but not judged
   * - packer path on a netlist
     - not run; the latency runs on the final netlist give the RTL's
       figures (see the latency page)
