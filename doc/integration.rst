Integration notes
=================

Further-HENC is delivered as one hard block, ``henc``, for the chip top. This
page tells you what to connect, how to time it and which views to take. The
ports, the coded stream and the registers are given in the Further-HENC
interface document.

Views
-----

``make views`` builds every view from the committed sources into
``build/henc/views``, one timing session for each corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use at the top
   * - GDS
     - ``henc.gds``, from the GDS merge after routing
     - stream-in of the block
   * - LEF abstract
     - ``henc.lef``, every routing layer of the block shown as taken
     - placement and routing of the top
   * - netlist
     - ``henc.v``, the final netlist
     - flat timing and gate-level simulation
   * - SDC, by mode
     - ``henc_func.sdc``, ``henc_shift.sdc`` (copies of ``constraints/``)
     - the block's budgets, for reference
   * - Liberty and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``henc_CORNER.lib`` and ``henc_CORNER.spef``
     - timing of the top
   * - memory-list script
     - ``scripts/memory_list.py``
     - the technology set-up of the top, which must use the same reduced
       list

The Liberty views are written from a copy of the functional constraints
without the port drivers, which the top supplies, so that no arc carries a
driver's delay twice. The extractor refuses a layout with opens or shorts,
so the Liberty views and SPEF are built only from a layout whose route
closes. The current layout does not route clean (see the README), and
``make views`` then stops at the first corner after writing the other
views. The constraints source the sign-off's SDC helper
(``/opt/signoff/sdc.tcl``) for the mean clock arrival at the registers.

The memory-list script makes a run-time copy of the kit's SRAM views without
the withdrawn 512x32 shape (sky130_sram_2kbyte_1rw1r_32x512_8). The block
holds only 256x32 instances, and any instance of the withdrawn shape stops
synthesis.

Pins and supplies
-----------------

Literal pins are on the west edge, compressed output pins on the east edge,
and the AHB-Lite and test pins on the south edge (under the south row's gaps
1-2 and 3-4). Signals use met1 to met4.
The supply pins are the block's met5 straps (``VDD`` and ``VSS``), which
the top's met5 grid must overlap and join. Each SRAM is fed through its own
met3 and met4 ring from those straps. The static drop inside the block is
budgeted at part of the 3% per rail, with each SRAM counted at 4 mW, so the
top must keep its own drop within the rest.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 80 MHz
     - 20 MHz
     - core clock, one tree inside the block, SRAM clock pins balanced with
       the flip-flops
   * - ``hclk``
     - 50 MHz
     - 20 MHz
     - bus clock, asynchronous to ``clk``
   * - ``rst_n``
     - active low
     -
     - asserted asynchronously, synchronized inside, at least 16 ``clk`` and
       10 ``hclk`` cycles long
   * - ``hresetn``
     - active low
     -
     - as ``rst_n``; the slave leaves reset at the second ``hclk`` edge after
       the release

The literal interface leaves the block about 4 ns of the 12.5 ns cycle for
its first flip-flop, because the match stage drives the literals from an
unregistered select and samples ``lit_ready`` late (input and output delay of
8.1 ns). ``lit_ready`` comes straight from a flip-flop. The compressed output
and the AHB-Lite ports are budgeted at 5.0 ns and 9.0 ns each way. The match
stage must raise ``lit_end_next`` on the beat before every ending beat, or
the header latency bound is lost for that block.

Test
----

Scan is full and mux-D, with chains 0 to 7 on ``clk`` and chain 8 on
``hclk``. Hold ``scan_en`` and ``test_mode`` low in functional operation.
``test_mode`` bypasses the reset synchronizers so that the reset pins control
the flip-flops during test. ``scan_en`` forces every SRAM chip select
inactive and every clock gate open. Shift both clocks at 20 MHz. The scan
ports are budgeted at 40% of the shift period each way.
