Integration notes
=================

Further-HENC is delivered as one hard block, ``henc``, of 2,197.88 x
1,370.88 um on sky130hd, with ten ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros inside. This page tells you how to place, connect, supply and time it
at the chip top. The ports, the coded stream and the registers are given in
the Further-HENC interface document. Figures from the layout are those of
the release run r87 (RTL of commit 1a564d9, layout of commit c002b18),
which the sign-off command and the project's own checks pass.

Pins
----

Every pin lies on the die edge. The spans are those of the floorplan of
the two rows of turned macros (record r80).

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
it.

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
     - 0.034% per rail with the straps as ideal supplies (estimate,
       typical-only SRAM model)
     - release run r87
   * - limit for that drop
     - 3% per rail, each SRAM counted at 4 mW
     - specification
   * - power on the workload
     - 111.8 mW (estimate)
     - release run r87

Budget your grid so that its drop to the straps and the block's own share
stay within the chip's allowance together. The block's share is 0.034% as
measured in r87 from ideal straps, and at most 3% under its limit. Your
grid's drop to the straps adds to it.

Keep-outs and routing layers
----------------------------

The block routes its signals on met1 to met4 and its supply on met4 and
met5. The abstract shows every layer that the block uses as taken over the
whole outline, so you route nothing across the block and connect only at
its pins and straps. The rows stop two sites short of the west and east
edges, so no met1 rail reaches those edges.

Clocks
------

Each clock has one tree inside the block. The clock gates of each register
group are copied so that every copy drives one cluster of at most 8
registers, and each SRAM clock pin has a clock buffer of its own, fed from
the level of the tree that puts the SRAM with the registers. The port
budgets below are counted from the mean arrival of the clock at the block's
registers, so add the insertion delay when you time the ports at the top.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - insertion delay, mean at the registers (min to max)
     - run
   * - ``clk``
     - 80 MHz, 375 ps setup uncertainty
     - 20 MHz
     - 3.118 ns (2.884 to 3.394 ns) at ss_100C_1v60, 1.242 ns (1.135 to
       1.345 ns) at ff_n40C_1v95; the SRAM clock pins 2.990 to 3.188 ns
       and 1.183 to 1.273 ns
     - clock tree report of the final layout of r85 (placement estimates)
   * - ``hclk``
     - 50 MHz, 600 ps setup uncertainty
     - 20 MHz
     - 0.866 ns (0.863 to 0.868 ns) at ss_100C_1v60, 0.339 ns (0.337 to
       0.340 ns) at ff_n40C_1v95
     - clock tree report of the final layout of r85 (placement estimates)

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
     - through a two-flop synchronizer in each clock
     - 16 ``clk`` and 10 ``hclk`` cycles
   * - ``hresetn``
     - asynchronous, active low
     - through a two-flop synchronizer in each clock
     - 16 ``clk`` and 10 ``hclk`` cycles

The two resets are independent, and the interface document gives what each
does alone.

Test
----

Scan is full and mux-D, with chains 0 to 7 on ``clk`` and chain 8 on
``hclk``. In the placed netlist of r72 the ``clk`` chains hold 1,343 or
1,344 flip-flops and the ``hclk`` chain 51, and all nine shifted without
error at the 50 ns shift period. Hold ``scan_en`` and ``test_mode`` low in
functional operation. ``scan_en`` forces every SRAM chip select inactive
and every clock gate open. With ``test_mode`` high both reset pins reach the
flip-flops directly, so hold them steady while the chains shift.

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
     - functional
     - scan shift (50 ns)
   * - ``lit_*`` in and ``lit_ready`` out
     - 8.125 ns of 12.5 ns (65%) each way
     - 20 ns (40%) each way
   * - ``out_*`` in and out
     - 5.0 ns of 12.5 ns each way
     - 20 ns each way
   * - ``ahb_*`` in and out
     - 9.0 ns of 20 ns each way
     - 20 ns each way
   * - ``scan_in`` and ``scan_out``, chains 0 to 7
     - 5.0 ns of 12.5 ns (40%)
     - 20 ns
   * - ``scan_in[8]`` and ``scan_out[8]``
     - 8.0 ns of 20 ns (40%)
     - 20 ns
   * - ``rst_n`` and ``hresetn`` to the synchronizers
     - at most 12.5 ns, no hold
     - at most 20 ns, no hold
   * - ``scan_en``, ``test_mode``
     - held low
     - held high

The literal ports give the top 65% of the cycle, because the match stage
drives the literals from an unregistered select and samples ``lit_ready``
late. The block keeps about 4.4 ns for its side, and ``lit_ready`` comes
straight from a flip-flop. The match stage must raise ``lit_end_next`` on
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

``make views`` builds every view from the final layout into
``build/henc/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
   * - GDS
     - ``henc.gds``
     - the final DEF merged with the cells' and the SRAMs' own layouts
       (``make gds``)
   * - LEF abstract
     - ``henc.lef``
     - written by the router from the final database, with every used layer
       shown as taken
   * - netlist
     - ``henc.v``, and ``henc_pg.v`` with the supply connections of every
       cell
     - written by the router from the final database, with the scan chains
   * - SDC by mode
     - ``henc_func.sdc``, ``henc_shift.sdc``
     - copies of ``constraints/``, which source the sign-off's SDC helper
       (``/opt/signoff/sdc.tcl``) for the mean clock arrival
   * - Liberty and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``henc_CORNER.lib``, ``henc_CORNER.spef``
     - extraction with the corner's RC rules (max, nom and min), then the
       timing model, one corner to a session, from the functional
       constraints without the port drivers, which your top supplies

``make views-check`` reads each view back in a clean session of the timer.
On the layout of the release run r87 the abstract reads with the kit's
technology LEF as a macro of 2,197.88 x 1,370.88 um with 167 signal pins and
2 supply pins, each Liberty view reads as cell ``henc`` with 176 pins, and
the netlist on its own SPEF, with the functional constraints, gives at
ss_100C_1v60 +0.07 ns of setup and +0.48 ns of hold, at tt_025C_1v80 +2.21
and +0.20 ns, and at ff_n40C_1v95 +2.88 and +0.10 ns (estimates on SRAM
paths). The SPEF leaves 484 drivers without parasitics, ties and nets
without wire among them.

Open items
----------

The sign-off command and the project's own checks pass on the layout of
r87, and ``signoff/pending`` is empty. What remains is stated here.

.. list-table::
   :header-rows: 1

   * - item
     - state in r87
   * - SRAM timing
     - every SRAM path rests on the macro's typical-only Liberty view and is
       an estimate
   * - margins
     - the clock-pin slew at the typical corner (148.9 ps against 150 ps)
       and the read pin load (26.3 fF against 27.6 fF) pass with little
       room
   * - packer path on a netlist
     - not run; the latency runs on the final netlist give the RTL's
       figures (see the latency page)
