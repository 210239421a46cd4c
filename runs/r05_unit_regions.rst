r05 Unit regions with the chains fixed
======================================

With the scan chains in band order, three floorplans were placed and routed
on the same netlist (commit ece7920, units kept apart in synthesis so that
every cell carries its unit's name). They differ only in the unit regions.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - placed WNS (ns)
     - routed WNS (ns)
     - routed TNS (ns)
     - overflow
     - usage
   * - r05a
     - none
     - +0.27
     - -0.72
     - -23.78
     - 55,625
     - 63.7%
   * - r05b
     - builder and packer in the south centre
     - +0.26
     - -1.12
     - -47.29
     - 46,676
     - 61.9%
   * - r05c
     - packer north, engine and bus slave south
     - +0.29
     - -1.05
     - -90.75
     - 73,843
     - 67.0%

r05b follows the plan (packer and builder in the open south centre) and has
the least overflow, so it was kept. Its congestion lies in the channels, not
in the south centre. The counts of signals at each column cut and through
each gap of the middle row were taken from its placement:

.. list-table::
   :header-rows: 1

   * - cut
     - channel A
     - channel B
     - channel S
   * - columns 1 and 2
     - 191
     - 199
     - 92
   * - columns 2 and 3
     - 214
     - 129
     - 58
   * - columns 3 and 4
     - 158
     - 252
     - 40
   * - tracks
     - 133
     - 103
     - 55

Through the middle row: 169 signals in the west margin, 128 in gap 1-2, 222
in gap 2-3, 240 in gap 3-4 and 97 in the east margin, 856 in all against 765
tracks. These counts went into the floorplan settings for r06. The worst
routed path of r05b ran from ``u_engine.phase[2]`` to the address pins of
``build_scratch`` (-1.12 ns), a control register driving a macro in the far
corner of the south row.
