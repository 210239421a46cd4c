r70 Builder's region away from the column 1 mouths
==================================================

After r68 the column 1 mouths of channels A and B still held 31,700 of the
router's 44,103 markers. The builder's region was filled from the open
centre's west end (x 497 um), so its densest wiring (the presort and merge
networks, their clock gates and their leaf clock nets) sat exactly where the
channels of column 1 open into the centre; about a quarter of the markers
there involved one of the builder's clock nets (r68a). r70 tries ways to
give those mouths room. Every run takes the frozen RTL (1a564d9) from
placement to the end of detailed routing with 6 or 7 threads; a run at 8
threads in the flow gave the same count (r71).

.. list-table::
   :header-rows: 1

   * - run
     - change against r68
     - markers when the router rested
   * - r68
     - none
     - 44,103
   * - r70a
     - code tables in the middle row's columns 3 and 4, west half open
     - 209,258
   * - r70b
     - 6 um halo round every macro
     - 76,162
   * - r70d
     - builder's region 150 um from the centre's west end
     - 34,872
   * - r70e
     - r68 with the header in the centre strip
     - 358,348
   * - r70f
     - r70d with the bus pins under gap 1-2
     - 14,443
   * - r70g
     - r70d at a region density of 0.65
     - 126,106
   * - r70h
     - r70f with gaps 1-2 and 2-3 swapped in width
     - 42,629
   * - r70k
     - r70f with soft blockages 40 um deep at the mouths of gap 2-3
     - 17,149

With the builder moved east (r70d) the column 1 mouths cleared, and the
markers gathered at the top of the south row's gap 2-3, where the bus pins'
wires to the bus slave met the builder's box. With the bus pins under gap 1-2
(r70f) the count fell to 14,443, spread over several places, the worst
around gap 2-3 of both rows: 1,786 and 1,748 markers in the 50 um squares at
x 1,100 to 1,150 um and 1,050 to 1,100 um, y 400 to 450 um (the top of the
south row's gap 2-3), and 898 at x 1,050 to 1,100 um, y 950 to 1,000 um (the
bottom of the north row's gap 2-3).

Most of the nets there are repair buffers on the builder's own presort and
merge nets. The counts move far more between neighbouring settings than the
change would explain (r70g, r70h), so a setting is kept only when its route
was seen. r70f is kept; at global route its timing improved too (WNS -0.93
ns against -2.22 ns in r68). A halo of 6 um and a lower region density both
made the route worse, and so did keeping logic out of gap 2-3's mouths
(r70k). The router itself names more room at the crowded places as the
cure.
