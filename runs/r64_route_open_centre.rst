r64 Route of the frozen RTL on the open centre
==============================================

A first route of the open centre on the RTL of commit e94f4fd (r64a) rested
at 59,144 markers, 52,485 after the ECO stage. r64 takes the frozen RTL
(commit 1a564d9, outline frozen at ef4de68) through
the whole flow with the r62e floorplan settings, 8 threads: synthesis,
floorplan, scan, placement, clock tree, global route, detailed route, ECO,
final views and GDS. It is the layout of the whole sign-off r67.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 40,980 cells, 10,802 registers
   * - placement
     - WNS +0.06 ns, TNS 0, hold +0.28 ns (ss and ff, placement estimates)
   * - clock tree
     - ``clk`` latency 3.35 to 4.65 ns at ss, skew 1.30 ns (0.55 ns at ff),
       largest register slew 281 ps at ss; 542 hold buffers; WNS +0.42 ns,
       hold +0.10 ns
   * - global route
     - WNS -3.00 ns, TNS -26.76 ns, hold -0.47 ns on the congested routes;
       212 antenna nets, 55 diodes
   * - detailed route
     - 141,047 markers after the first pass, 62,290 when the router rested
       after two starts without gain
   * - ECO
     - 61,545 markers; nothing mended or repaired, since the route is far
       from closing; 386 antenna nets
   * - views
     - GDS, abstract, netlist and constraints written; the Liberty views and
       SPEF were not, because the extractor refuses a layout with 4,931
       faults (shorts)

The router's markers gather at one place. Counted in 50 um squares, the
square at x 500 to 550 um and y 400 to 450 um holds 13,380 of the 61,545,
and the 150 um square round it (x 450 to 600, y 400 to 550) about 38,000.
That is where channel B of column 1 opens into the centre, at the top of
the south row's gap 1-2, between ``hist_bank1``'s port 1 address corner and
``build_scratch``'s address side. The router's own list of places with more
nets than tracks starts there too: 1,953 markers at x 557 to 576 um, y 415
to 438 um, 1,520 at x 487 to 504 um, y 414 to 441 um, and 1,080 at x 502 to
517 um, y 429 to 450 um.

The global route of r62e, whose guides were read for the box x 490 to 580
um and y 400 to 470 um, puts 865 nets through it: 437 nets of repair
buffers (the histogram read data on their way to the builder, the scan
enable tree from the test pins at the bottom of gap 1-2, the builder's
scratch addresses), 241 of the builder, 65 of the histogram unit and 54 of
the header. The next most crowded place is channel A's column 1 mouth (x 500
to 600 um, y 900 to 1,000 um, about 7,000 markers). The east end of channel
B holds about 1,200.

Not run on this layout: antenna repair (the router skips it on a route that
does not close), repair on extracted wires, the Liberty views and SPEF.
