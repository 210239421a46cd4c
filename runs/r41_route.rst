r41 Routing the r40 clock tree
==============================

``make route`` took the database of r40 (RTL of commit 31cd64e, r12
floorplan) through global routing, antenna repair, detailed routing on met1
to met4 and fill. It does not route: detailed routing stopped with 89,180
violations, almost all of them shorts and spacing faults in the channels.

Global route
------------

The global route overflows as in r12, a little more with the clock tree,
the hold buffers and the antenna cells:

.. code-block:: text

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 1500% near (496.8, 27.6) um.
   With 39256 tracks over 115% and 16655 gcell edges short of free tracks (3.3 tracks a crowded gcell), it is unlikely to close
   [INFO GRT-0012] Found 259 antenna violations.
   [INFO GRT-0015] Inserted 62 diodes.
   [INFO ANT-9403] In place of many diodes: 13 repeaters, 18 gates with an open output.

The congestion report holds 16,662 gcell edges with a summed overflow of
61,308 tracks. The worst place, near (497, 28) um, is channel S under the
open south centre, beside the test pins.

Repair on the global routes
---------------------------

The first version of the stage repaired slew, setup and hold on the global
routes. Its estimates swung far from those of the placed tree, and the
repair made things worse at each step:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from u_engine.data_index\[0\]$_DFF_P_/CLK to
     u_engine.u_expander.length_count\[7\]\[8\]$_SDFFE_PP0P_/D, with slack -5.247.
   [INFO RSZ-9930] The repair is taken back (WNS -5.004, TNS -448.1, area +2.5%): it cost hold slack.
   [INFO RSZ-0046] Found 2676 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -7.541 | -1596.452 | u_engine.u_builder.u_merge.g_run\[6\].g_slot\[1\].word\[25\]$_DFF_P_/D

That run was stopped during hold repair. A global route of the same
database without repair gave a hold skew of 0.94 ns at the fast corner and a
worst hold slack of about -0.1 ns, so the collapse came from the repair of
slew on the detoured global routes, not from the tree. The stage now only
reports timing there, and repair on extracted wires is left to the ECO
stage.

.. list-table::
   :header-rows: 1

   * - figure (global routes, no repair)
     - value
   * - setup WNS, TNS (ns)
     - -0.46, -4.17
   * - hold WNS (ns)
     - -0.17

Detailed route
--------------

The router was given 30 minutes (a first try with 60 was stopped at the
fourth iteration with the same counts). It rested after 7 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74075.
   [INFO DRT-0199]   Number of violations = 198152.
   ...
   [INFO DRT-0199]   Number of violations = 89180.
   [WARNING DRT-9910] 89180 violations are left after 7 rounds; this layout does not close.
   Violations left: 23736 Short on met2, 19942 Short on met4, 17948 Short on met3, 13235 Metal Spacing on met3,
     6307 Short on met1, 3914 Metal Spacing on met2, 2148 Metal Spacing on met1, 1251 Metal Spacing on met4.
   [INFO ANT-0002] Found 447 net violations.
   [INFO ANT-0001] Found 484 pin violations.
   [INFO DRT-9905] check_wiring: 18 faults.

The router no longer routes or repairs antennas on this layout until it
changes (DRT-9976). The routed ECO stage (``make eco``) was run once on it,
after the sign-off of r42, and changed nothing:

.. code-block:: text

   markers before: 89205
   markers over 2000: not mended
   [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.
   [WARNING ANT-9407] Antennas stay: the route is far from closing (DRT-9976).
   [INFO DRT-9946] The wiring that was given had fewer or lighter violations (89205) and is put back.

The final views were written from this database
(``FINISH_FROM=build/henc/6_route.odb``). The extractor refuses a layout
with shorts (RCX-0577, 6,889 faults), so the final stage reports timing on
placement estimates and writes no parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (r40)
     - routed (placement estimates)
   * - setup WNS, TNS (ns, slow)
     - +0.86, 0
     - +0.66, 0
   * - hold WNS (ns, fast)
     - +0.10
     - +0.10
   * - design area (um2)
     - 2,510,353
     - 2,510,637
   * - router violations
     - 
     - 89,180
   * - antenna violations (nets)
     - 
     - 447

Cause and remedy
----------------

The channels between the macro rows carry about twice the signals that their
tracks allow (the floorplan guide, channels and gaps), and the routed
picture shows the shorts packed into channels A and B and the south centre.
Nothing in the clock tree, routing or ECO stages can make that room. The
remedies are those of the floorplan: fewer signals between the rows, or
more room than the locked outline and layers give.

The GDS was merged from the final DEF with the cells' and the SRAM's own
layouts. The merge was seen to fail on a bad input: without the SRAM's GDS
it stops with ``merge: no layout for sky130_sram_1kbyte_1rw1r_32x256_8``.
Its first version took the SRAM from its LEF abstract without a word,
because the SRAM's LEF has no FOREIGN statement; it now takes every macro
from the GDS files by name.

The picture of the routed layout, ``doc/images/henc_route.png``, is drawn
by ``make route-picture`` from the final DEF of this run. It shows the
channels filled solid and wires laid across the SRAMs.
