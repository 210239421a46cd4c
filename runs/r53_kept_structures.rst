r53 Channel traffic with the select structures kept
===================================================

Three RTL changes cut the signals that cross the channels: each presence map
became a 16 by 16 module of its own (``henc_presence``), the buffer's read
select became a chain of one stage per bank in the north row's order
(``henc_buffer_select_stage``), and each code table got its own select of
the symbol's field and the current table (``henc_packer_table_select``), so
60 read bits leave the tables in place of 120. Function and cycle timing are
unchanged (testbench, unit benches and mutants pass). r51 and r52 took the
first two changes through global route with synthesis free to merge the new
modules into their parents, and r53 keeps the three modules apart in
synthesis. All three runs are clean clones with the r32b floorplan settings
and 6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells
     - placed WNS (ns)
     - routed WNS (ns)
     - overflow
   * - r32b
     - c3a82a1
     - 41,400
     - +0.31
     - -0.45
     - 30,019
   * - r51
     - a8dd5b1
     - 41,619
     - not read
     - -0.86
     - 35,858
   * - r52
     - e6e607a
     - not read
     - +0.32
     - -0.98
     - 33,257
   * - r53
     - e94f4fd
     - 41,061
     - +0.45
     - -0.38
     - 26,148

Placement varies by up to about 20% between netlists (record r30), so r51
and r52 are within that noise of r32b. r53 is the first run below it, and
the overflow in channel A fell from 363,466 (weighted, r13) to 159,324. The
route still does not close: channels A and B keep most of the overflow
(159,324 and 171,245 weighted), with 19,437 tracks short horizontally and
7,183 vertically. Not run on r53: clock tree, detailed route, the floorplan
check and the early sign-off (the landing checks run the last two).
