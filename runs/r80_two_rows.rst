r80 Two rows of turned macros
=============================

The account of r76 showed the open centre of the three-row plan loaded at
74% on average, with the builder's box at 81% and the mouths of gap 2-3
over 100%, while the narrow channels and gaps elsewhere were half empty.
The free area of the die was cut into pieces that the logic could not use.
This run turns every SRAM a quarter (397.5 um wide, 479.78 um tall; the
LEF's ``SYMMETRY X Y R90`` allows it) and stands five along the north edge
and five along the south edge, which leaves one centre strip of 402.86 um
along the whole data flow, from the literal pins on the west edge to the
output pins on the east edge.

.. list-table:: Macros
   :header-rows: 1

   * - row
     - west to east
   * - north (y 886.87 um)
     - ``buf_bank1`` R90, ``buf_bank0`` MXR90, ``hist_bank0`` MXR90,
       ``table_cache`` MXR90, ``code_table0`` MXR90
   * - south (y 4.23 um)
     - ``buf_bank2`` MYR90, ``buf_bank3`` R270, ``hist_bank1`` R270,
       ``build_scratch`` MXR90, ``code_table1`` R270

Each macro's port 0 address faces the centre strip (the scratch's port 1,
which the merge loop reads), and its data edges face the gaps beside it.
The gaps are sized from the distinct nets on their two facing edges, and
have standard-cell rows only within 40 um of their mouths: cells deeper in
a gap tied both sides of a macro together, and the router crossed the
macros to reach them. The margins and the edge strips have no rows. The
builder's region was dropped, since in the strip it only gathered the
congestion into its box; the packer keeps its region at the east end. The
met5 straps lie in pairs over the turned rings' met4 sides, which now run
along the rows, and are the block's supply pins. The floorplan check was
brought to the new plan (side pins on met3 tracks, a via row along every
ring side, no cells in the gaps beyond their mouths) and fails on a moved
macro and on a ring without vias.

The SRAM pins on the far edges lie up to 450 um from any row, so the SRAM
clock pins get buffers of their own, each fed from the tree net and sized
so that its SRAM falls within the registers' arrivals at both corners, and
the SRAM input drivers that legalizing left far from their pins are made
``buf_16``.

.. list-table:: Three rows against two rows, global route of the placed design (RTL 1a564d9)
   :header-rows: 1

   * - figure
     - three rows (r76 flow)
     - two rows
   * - overflow, tracks (met1, met2, met3, met4)
     - 18,095 (9,420, 2,182, 4,588, 1,905)
     - 532 (121, 169, 127, 115)
   * - tightest place, share of the die over 100%
     - 217%, 5.5%
     - 122%, 1.0%
   * - wire
     - 3.86 m
     - 3.57 m
   * - worst setup slack on global routes, estimate
     - -0.57 ns
     - +0.21 ns

.. list-table:: Detailed route, with the clock clusters and SRAM input drivers
   :header-rows: 1

   * - figure
     - r78 (three rows)
     - two rows
   * - router markers when it ended
     - 9,619
     - 0
   * - antenna nets after routing
     - 429
     - 9
   * - wire against tracks, whole die (``make account``)
     - 59%
     - 53%
   * - centre strip / open centre
     - 74%
     - 60%
   * - mouths of the gaps
     - 108% and 123% (gap 2-3)
     - 63% to 92%

The first table comes from runs of the arrangement alone, before the clock
clusters and drivers were merged; the second from the merged flow. The
route closes. A review of the change on the requirements and the plan
(design review rows R6-1 to R6-9) found the half-cycle read path longer
than before, most read-data pins deep in rowless gaps over their 27.6 fF
limit, and some SRAM inputs and far clock pins over their slew limits; the
sign-off of the closed route (r81) gives their figures. Figures on SRAM
paths are estimates (typical-only SRAM model).
