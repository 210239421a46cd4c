r101 Read-port clock ECO on the routed layout of release 1.1
=============================================================

The four buffer banks read and write on port 0 alone, but their ``clk1``
pins took the core clock through a relay and a clock buffer each (design
review row R9-1). The SRAM's Liberty view charges 9.59 pJ on each edge of
``clk1`` whatever ``csb1`` holds, so the four pins cost about 6.1 mW of the
workload's 104.6 mW in release run r100. This record covers the ECO that
stops those clocks on the routed database of release 1.1, built from the
release build of r100 (commits b5594c3 to 676f1c1).

What the ECO does
-----------------

The RTL change is a patch (``eco/unused_read_clock.patch``). The SRAM
wrapper gets a ``READ_PORT`` parameter that drives ``clk1`` low when it is
0, and ``henc_buffer`` sets it to 0 on ``buf_bank0`` to ``buf_bank3``. make
applies it to a copy of ``rtl/`` in ``build/eco/rtl`` and synthesizes the
copy as the reference of the equivalence checks.

The layout change is metal only. ``flow/eco_read_clock.tcl`` finds by query,
for each bank, the tie cell whose high output holds ``csb1``, checks that its
low output is free and within 500 um of ``clk1``, and walks back from
``clk1`` through the buffers that drive nothing else. It moves ``clk1`` and
the inputs of those buffers to a new net on the tie's low output, removes
the nets between them, and takes the wires off the leaf net of the tree that
lost a load. It stops when an instance is missing, a read port is in use,
the tie's low output is taken or out of reach, or a placed cell would
change.

.. list-table:: What the edit found in each bank
   :header-rows: 1

   * - bank
     - tie cell
     - tie to ``clk1``
     - buffers now tied
     - tree net rerouted
   * - ``buf_bank0``
     - ``u_buffer.buf_bank0.u_macro_46``
     - 413.8 um
     - ``u_macro_clk1_buffer`` (``clkbuf_8``), ``u_macro_clk1_buffer_relay`` (``clkbuf_4``)
     - ``clknet_4_9__f_clk``
   * - ``buf_bank1``
     - ``u_buffer.buf_bank1.u_macro_51``
     - 455.0 um
     - the same two (``clkbuf_8``, ``clkbuf_8``)
     - ``clknet_4_0__f_clk``
   * - ``buf_bank2``
     - ``u_buffer.buf_bank2.u_macro_56``
     - 452.7 um
     - the same two (``clkbuf_8``, ``clkbuf_8``)
     - ``clknet_4_2__f_clk``
   * - ``buf_bank3``
     - ``u_buffer.buf_bank3.u_macro_61``
     - 432.6 um
     - the same two (``clkbuf_8``, ``clkbuf_8``)
     - ``clknet_4_7__f_clk``

Every tie cell sits beside its bank's port 0 edge, about 430 um from
``clk1`` on the far edge, and the router had already laid ``csb1`` over the
same distance from the same cell. A query of all 143 tie cells found no free
low output nearer to any ``clk1``, so no bank needed a new tie cell.

``flow/eco_route.tcl`` reads the edited layout in a session of its own,
turns the wires of every other net into special wires, so that the router
keeps them, and routes the eight changed nets on met1 to met4. The SRAM's
``clk1`` pin lies on met4 only, so met4 must change. ``scripts/splice_routes.py``
puts the routed nets into the edited DEF and checks that every other net,
the cells, pins, rows, supply nets and blockages are those of release 1.1,
character for character. ``flow/eco_finish.tcl`` then checks that the four
``clk1`` pins sit on tie-low outputs and take no clock, that the other 16
SRAM clock pins take ``clk``, and that the layout has no antenna violation
or router marker. ``make eco-refusals`` runs the edit on three bad inputs
(``code_table0``, whose read port is in use; a reach of 100 um; a bank that
does not exist); each stops with its message.

Faults found on the way
-----------------------

The router's own antenna cure inserted three diodes on the new tie nets,
which a metal-only change can't take. The route now skips that cure and
bridges the four violations with metal jumpers (``repair_antennas
-jumper_only``, 11 jumpers in r101a and 9 in r101b), after which no net
violates.

The first whole sign-off of the ECO (r101a) passed 30 checks, the record
aside, which had no rows for the new configuration. ``make clock-tree``
failed, because the clock report gives the four tied pins no arrival. The
report now lists clock pins of ports with a tied chip select that take no
clock, and still fails on any other pin without one (seen on a copy of the
table with ``buf_bank0``'s ``clk0`` arrival removed).

The same report showed the slew at the root of ``hclk``
(``clkbuf_0_hclk/A`` and ``antload2/A``) up from 0.433 to 0.445 ns at ss.
The tie net of ``buf_bank3`` ran on met4 0.81 um beside the ``hclk`` port
net for about 160 um, where that net's clock rule (``CTS_NDR_0``) asks for
1.24 um. The router keeps only the layer's spacing to a special net, and the
sign-off holds rule nets to the layer's spacing as well, so nothing flagged
it. The routing session now puts a blockage round each wire of a held net
with a non-default rule, grown by the rule's spacing less the layer's (120
blockages), and drops them before it counts markers. A script that measured
the spacing of the eight routed nets to the seven rule nets found five
segments under the rule before and none after, and the slew at the root of
``hclk`` returned to 0.433 ns (r101b). The same measurement now runs in
``flow/eco_finish.tcl`` on the exact wire shapes (commit 91c0316). It stops
on five wires of the first route's layout, 0.810 um from ``hclk`` on met4,
and finds none on the ECO's layout.

The project's equivalence step gave no answer on the routed netlist. The
clock tree stage gives each cluster of a gate's registers a copy of the gate
(1,296 copies), and the checker pairs no register behind a copy: 1,348
registers were left without a partner in mode replace, with clock gates
taken as enables and cloned gates allowed, and in mode settled, and 1,386
with registers paired. The routed netlist of release 1.1 gave the same
answer, so the limit is not the ECO's. ``flow/fold_gate_copies.tcl`` hands
each copy's loads back to its gate when both take their clock, enable and
test enable from the same nets through buffers and inverter pairs, and the
checker proves the folded netlist equal to the patched RTL (3 minutes). The
fold stopped on a copy of the layout in which one copy's enable had been
moved to another gate's.

The floorplan and scan check counted the fill and decoupling cells of the
final layout in the gaps that hold pin cells alone. With ``--final`` it
leaves them out, passes on the ECO's layout, and failed on a copy with one
inverter moved into the south row's gap 1-2.

The synthesis of the patched RTL keeps 20 bits of ``u_canon.next_code``
that the synthesis of release 1.1 removed as constant (36,429 cells and
9,249 registers against 36,397 and 9,229). That netlist is only the
reference; the layout keeps release 1.1's netlist, which the sign-off's
equivalence check and the project's prove equal to it.

Figures
-------

.. list-table:: Release 1.1 (r100's sign-off) against the ECO's layout (r101b)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - power on the workload (estimate)
     - 104.59 mW
     - 98.27 mW (6.0% lower)
   * - SRAMs, clock tree
     - 70.92, 14.99 mW
     - 64.78, 14.81 mW
   * - setup at ss, hold at ff
     - +0.227, +0.100 ns
     - +0.228, +0.104 ns
   * - clock arrival at ss (mean), skew, port skew
     - 3.461, 0.316, 0.107 ns
     - 3.458, 0.315, 0.109 ns
   * - worst pin inside the clock trees at ss
     - 0.446 ns, ``buf_bank0``'s ``clk1`` buffer
     - 0.433 ns, the root of ``hclk``
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 16 (8 routed, 8 removed)
   * - wire length, vias
     - 2,601,469 um, 430,453
     - 2,601,293 um, 430,516

Every sign-off check passed on r101b but the record, which needs a run with
``--record``. The frozen check kept ports, placement, base layers, pins,
pin order, outline, met5 and via4 unchanged. The release run of release
1.1.1 (records r102 and r103) repeat all of it from a clean checkout.
