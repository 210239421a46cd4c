r76 Wiring demand against tracks at the crowded places
======================================================

The layout of r70f (RTL 1a564d9, flow of commit a2bfc85, rebuilt from
committed files on this machine) routes with 14,443 router markers, the same
count as r70f. Before any further attempt this run accounts the wire that
global routing gives each crowded place against the tracks that the place
offers, split by unit and by kind of net. The figures come from the global
routes of the routing stage (``6_1_groute.odb``, after the clock tree and its
repair), written by ``flow/guides.tcl`` and added up by
``scripts/demand_account.py`` (``make account``, with the places of
``runs/r76_crowded_places.json``).

The wire of a net in a place is the length of its guides inside the place on
each layer, less one gcell (6.9 um) at the ends of each guide, so that it
matches the routed total (3.00 m here, 3.02 m routed in r71). The tracks
offered are the layer's tracks across the place times its length, less the
macros, the supply straps and the share that global routing holds back (half
of met1 for pin access, a fifth of met2 to met4). A unit is the driver's
module, or the first sink's for a net that repair buffered. "Repair buffers"
are nets driven by a buffer or inverter that placement or the clock tree stage
added, "clock" the tree's nets.

.. list-table:: Wire against tracks offered, global routes of r70f
   :header-rows: 1

   * - place
     - met1
     - met2
     - met3
     - met4
     - all
     - wire by kind
   * - builder region (647 to 1,238 um, 431 to 968 um)
     - 85%
     - 66%
     - 95%
     - 89%
     - 81%
     - data 44%, repair 44%, clock 12%
   * - mouth of gap 2-3, north row
     - 95%
     - 103%
     - 87%
     - 164%
     - 108%
     - data 30%, repair 56%, clock 14%
   * - mouth of gap 2-3, south row
     - 104%
     - 119%
     - 98%
     - 191%
     - 123%
     - data 26%, repair 58%, clock 17%
   * - channel B, column 4
     - 182%
     - 64%
     - 125%
     - 69%
     - 105%
     - data 35%, repair 61%, clock 4%
   * - channel A, column 1
     - 97%
     - 30%
     - 77%
     - 17%
     - 53%
     - data 30%, repair 66%, clock 4%
   * - channel B, column 1
     - 80%
     - 31%
     - 75%
     - 17%
     - 50%
     - data 37%, repair 54%, clock 9%
   * - open centre (498 to 1,700 um)
     - 75%
     - 61%
     - 84%
     - 83%
     - 74%
     - data 43%, repair 46%, clock 10%
   * - whole die
     - 64%
     - 49%
     - 67%
     - 64%
     - 59%
     - data 40%, repair 51%, clock 9%

By unit, three quarters of the wire in the builder's region is the
builder's own: its top level 31%, the merge 23%, the presort 13% and the
tree 8%. At the south mouth of gap 2-3 the merge alone carries 37%, at the
north mouth the builder's tree 20%. In channel B of column 4 the packer
carries 92% (its top level 66%, lookup 18%, accumulator 8%), mostly on met1
and met3, since the channel runs east to west. The channels of column 1 are
short of horizontal tracks only (met1 80 to 97%, met3 75 to 77%), with the
histogram, the header, the buffer and the intake.

The account says that the whole open centre is loaded at 74% on average,
the builder's box at 81%, with met3 at 95% there. Spreading the logic wider
cannot help much, because the rest of the centre is at about 70% as well.
The demand has to come down at the builder, or the usable area has to grow
where the logic lives. Half of the wire at every crowded place runs on nets
that repair buffered because they are long, and the mouths of gap 2-3 are
short of met4, where the clock nets also run (the clock tree is kept on met3
and met4).

The attempts that follow are chosen from this account: the clock structure
(r77, clock wire at the mouths and in the centre), the builder's RTL (r78,
the builder's own wire), and a macro arrangement that gives the logic one
larger area along the data flow (r79).

What was not checked: the track supply is counted from the layer pitches,
macro outlines and straps, not read from the global router's own capacity
grid, and the met4 supply over the macros is taken as nil.
