r41 Routing the r40 clock tree
==============================

``make route`` took the database of r40 (RTL of commit 31cd64e, r12
floorplan) through global routing, antenna repair, detailed routing on met1
to met4 and fill. It does not route: detailed routing stopped with 89,180
violations, almost all of them shorts and spacing faults in the channels.

Global route
------------

The global route overflows as in r12, a little more with the clock tree,
the hold buffers and the antenna cells. Global routing found 19% of the die
over what detailed routing can fill, up to 15 times at (496.8, 27.6) um. With
39,256 tracks over 115% and 16,655 gcell edges short of free tracks (3.3
tracks at a crowded gcell), it judged the route unlikely to close. It found
259 antenna violations and inserted 62 diodes, and in place of many diodes
used 13 repeaters and 18 gates with an open output.

The congestion report holds 16,662 gcell edges with a summed overflow of
61,308 tracks. The worst place, near (497, 28) um, is channel S under the
open south centre, beside the test pins.

Repair on the global routes
---------------------------

The first version of the stage repaired slew, setup and hold on the global
routes. Its estimates swung far from those of the placed tree, and the
repair made things worse at each step. The worst path ran from
``u_engine.data_index[0]`` to ``u_engine.u_expander.length_count[7][8]``
with a slack of -5.247 ns. A setup repair that reached a WNS of -5.004 ns, a
TNS of -448.1 ns and 2.5% more area was taken back, because it cost hold
slack. Hold repair then found 2,676 endpoints with hold violations, at a
worst slack of -7.541 ns and a TNS of -1,596.452 ns before its first change,
the worst at the merge register
``u_engine.u_builder.u_merge.g_run[6].g_slot[1].word[25]``.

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
fourth iteration with the same counts). It rested after 7 minutes. Its
first two counts of violations were 74,075 and 198,152, and 89,180 were left
after 7 rounds, when the router judged that the layout does not close. The antenna check then found 447 nets and 484 pins in
violation, and the wiring check found 18 faults.

.. list-table:: Violations left after detailed routing
   :header-rows: 1

   * - layer
     - shorts
     - metal spacing
   * - met1
     - 6,307
     - 2,148
   * - met2
     - 23,736
     - 3,914
   * - met3
     - 17,948
     - 13,235
   * - met4
     - 19,942
     - 1,251

The router no longer routes or repairs antennas on this layout until it
changes. The routed ECO stage (``make eco``) was run once on it, after the
sign-off of r42, and changed nothing. It counted 89,205 markers, over the
limit of 2,000 up to which markers are mended. Timing repair and antenna
repair both left the route alone because it is far from closing, and the
router put back the wiring it was given, since that had fewer or lighter
violations (89,205).

The final views were written from this database
(``FINISH_FROM=build/henc/6_route.odb``). The extractor refuses a layout
with shorts (6,889 faults), so the final stage reports timing on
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
