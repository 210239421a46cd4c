r96 Builder of release 1.1 on the frozen outline
================================================

Release 1.1 starts from the builder of record r79, brought onto the RTL of
release 1.0.1 as commit aaf6a77: the presort sorts each run as its pairs
arrive, and the merge keeps two head words a run. This run laid that RTL out
with the flow of release 1.0.1 on the same die and macro arrangement, first
to global route beside a rebuild of release 1.0.1 (commit 65a6730, same flow,
8 threads), then through routing and a whole sign-off without ``--record``.

.. list-table:: Global route, release 1.0.1 against commit aaf6a77
   :header-rows: 1

   * - figure
     - 1.0.1 (65a6730)
     - aaf6a77
   * - synthesized cells (registers)
     - 41,493 (10,807)
     - 36,280 (9,232)
   * - scan cell area
     - 503,051 um2
     - 438,578 um2
   * - global route overflow (tracks)
     - 760
     - 1,037
   * - congested cells of the route grid
     - 338
     - 629
   * - wire length at global route
     - 3.53 m
     - 3.44 m
   * - worst setup on global routes
     - -0.21 ns
     - +0.34 ns

The overflow rose, although the wire fell. It gathered in one column of the
centre strip from x = 640 to 820 um, where the placer put the presort's list
and holding register (480 flip-flops between x = 610 and 850 um) beside the
tree. The new insert compares both keys with every entry of the list in one
cycle, so its wiring is denser than that of the registered network it
replaces, which spread over 1,200 flip-flops.

The detailed route closed with no markers, and the sign-off passed every
check but two: the record (the figures moved, as expected) and the
electrical check at ss. Of the project's own checks, the floorplan check
failed on the outline area, which it still derived from the current
netlist (record r98); the others passed.

::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 6 pins over; worst u_buffer.buf_bank3.u_macro_din04_driver/A 0.918 ns (at most 0.75)

The six pins are the inputs of the drivers of ``din04`` and ``din06`` of
buffer banks 2 and 3, deep in the south row's gap 1-2. The global route led
their net from the centre strip west to the die edge, down the margin,
along the south edge and up the gap from below, 2,383 um of wire for about
270 um of distance. The ECO's repeater at the corner of that detour left
0.92 ns. The route had 21 nets with more than twice their half perimeter
plus 200 um of wire, against 7 ties in release 1.0.1, most of them read data
of banks 2 and 3. The demand account of the route stage's global routes
gives the cause: the mouth of gap 1-2 of the south row offers met4 for 135%
of its wire in both builds, and the bus slave's cells, which the placer now
put into the gap's open first 40 um and just above it, took 40% of the wire
there. That gap lies between the port 0 data edges of two buffer banks and
takes about 128 of their nets through its mouth, against about 95 usable
vertical tracks.

The fix closes the mouth of each gap between two port 0 data edges to the
logic (``shared_gap_mouth_um = 0`` in ``flow/floorplan.toml``, commit
751ec7a), so that its rows serve the SRAM pin cells up to the mouth. On the
layout of record r98 the electrical check passes at every corner and one
data net of 1,499 um remains among the long ones.

The sign-off of this run also gave the power on the workload: 110.7 mW
against 111.7 mW for release 1.0.1 (estimates, typical-only SRAM model),
0.8% less. Record r98 follows that up.
