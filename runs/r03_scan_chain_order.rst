r03 and r04 Congestion from the scan chain order
================================================

The first placement of the full design (commit ece7920) used the plan's
first channel budget and no unit regions. Placement met the clock, but the
global route found demand far over capacity::

   met2   286926   400252   139.50%   0 / 32 / 155326
   met4   196246   294210   149.92%   0 / 13 / 138487
   Total  864509  1093551   126.49%  18 / 45 / 395444

The congestion map showed the middle row of macros as a wall: 3,907 signals
crossed its centre line against 771 tracks in its gaps and margins (count of
``scripts/cut_tracks.py``). Routability-driven placement changed nothing,
because the placer already looks at routes by default. Unit regions were
tried next (r04): the builder and the packer boxed in the south centre, then
the engine split into a north and a south half. Neither helped much, and the
split made it worse.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - placed WNS (ns)
     - routed WNS (ns)
     - overflow
     - middle row crossings
   * - r03
     - plan budget
     - +0.30
     - -2.14
     - 395,444
     - 3,907
   * - r04a
     - builder and packer regions
     - +0.15
     - -1.78
     - 353,534
     - 3,240
   * - r04b
     - engine split north and south
     - +0.13
     - -2.68
     - 518,474
     - 3,840

Sorting the nets that cross the middle row by the cells at their ends showed
the cause: most ran from a flop's ``Q`` to another flop's ``SCD`` hundreds of
microns away, through repair buffers. The stitching script sorted the flops
by band and then, by mistake, again by position along the band, which threw
the band order away. Each chain therefore ran west to east over the whole
height of the die, one flop at a time, and some 11,000 scan nets zig-zagged
through the macro rows. The check of the floorplan passed, because the chains
were complete and on one clock; it does not judge their length.

The fix sorts along the band first and then, stably, by band. With it the
same netlist routed with an overflow of 55,625 under the plan budget (r05a).
