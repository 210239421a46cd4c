r105 Layout of release 1.2: SRAM port gates, slew inside the clock trees
========================================================================

Release 1.2 clocks each SRAM port only in the cycles that access it
(commit 8f8c2fe), plans the core reset tree with one depth (commit
1b9ea40) and places spare cells (commit f9e302c). This record covers the
layouts that led to the release candidate, all built from a clean
floorplan at 8 threads in the working tree between those commits and the
release commit, with the sign-off run on each layout that got that far.

First layout
------------

The port gates were taken off the clock before the tree and put back
beside clock buffers of their own at each macro pin, fed from the nearest
leaf net as release 1.1.1 fed its pin buffers. The clock report stopped
the tree stage: with the gate in front of the pin buffer, the SRAM pins
near the tree arrived 20 to 40 ps after the latest register at ss, and the
net one level up came 0.45 ns early. Every gate now takes a relay, and the
relay may be a clock delay buffer, so that the feed one level up lands in
the registers' range. The far read port of ``code_table1``, 726 um from the
tree, still came 48 ps late from one net and 0.13 ns early from the next,
which a second buffer behind the relay, driving the long wire, mended.

The routed layout then gave ``SIGNOFF FAIL`` on ``electrical`` and
``record`` (the recorded figures are release 1.1's, and a release run
records anew)::

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_buffer.buf_bank3.u_macro_din012_driver/A 0.7703 ns (at most 0.75)

The relay of that driver, a ``buf_8`` that repair leaves alone, drove
0.226 pF of wire that the router led round the crowded gap between
``buf_bank2`` and ``buf_bank3``. The routed ECO stage now gives such a cell
a ``buf_16`` when its loads see more than 0.65 ns on the slow corner's
wires, and routes it again.

The project's own checks failed three ways on the same layout:

- ``make clock-tree``, with the new limit of 150 ps at tt on every pin
  inside the trees, found 1,270 of 2,252 such pins over it. The worst,
  214.6 ps, was the input of the buffer put beside the ``hclk`` pin, which
  the legalizer had moved 443 um up the gap, since the rows there belong to
  the pin cells' region. The buffer now joins that region. Most of the rest
  were clock gate inputs behind leaf buffers that drive 20 to 30 gate
  copies, and trunk inputs at up to 182 ps.
- ``make abstract-check`` found 293 differences from release 1.1.1's
  abstract: the pin placer, given the same sides and spans, had moved the
  pins of the new netlist by up to 25 um along their edges. The floorplan
  now places every pin on its rectangle in the reference abstract.
- ``make final-check`` read the routed DEF's wire points as connections of
  the spare tie nets and failed on 864 spare inputs. It now reads a net's
  connections up to its first option.

Slew inside the clock trees
---------------------------

The tree builder holds the slew at the registers alone, and its other slew
options moved the pins inside the tree little. Each variant below was run
from the same placement through the whole clock tree stage and read on the
placement's wire estimates, which gave 1,303 pins over the limit where the
extracted wires of the first layout gave 1,270.

.. list-table:: Clock tree variants on one placement (estimates, tt for slew, ss for skew)
   :header-rows: 1

   * - variant
     - pins inside the trees over 150 ps
     - clock pins over 135 ps
     - clk skew at ss
     - mean insertion at ss
   * - as the first layout
     - 1,303
     - 0
     - 0.256 ns
     - 3.52 ns
   * - load derate 0.3 for tree cells
     - 1,302
     - 0
     -
     -
   * - clock gates as leaves of the tree
     - 429
     - 2,424
     -
     -
   * - 16 sinks a cluster, cells at most 150 um apart
     - 1,016
     - 0
     -
     -
   * - split of every tree buffer over 0.2 ns at ss
     - 9
     - 0
     - 0.551 ns
     - 2.84 ns
   * - the split, then the builder's repair of long clock wires
     - 2
     - 0
     - 1.313 ns
     - 3.86 ns
   * - the split with relays on long trunk wires
     - 4
     - 0
     - 1.066 ns
     - 3.42 ns
   * - the split, cells at most 150 um apart
     - 0
     - 0
     - 0.593 ns
     - 6.02 ns
   * - the split, cells at most 300 um apart
     - 12, all on nets that SRAM relays load
     - 0
     - 0.561 ns
     - 3.94 ns
   * - the same, relays moved with the split
     - 0
     - 0
     - 0.382 ns
     - 3.88 ns
   * - the same, relay and drive buffer beside the feed's driver
     - 0
     - 0
     - 0.373 ns
     - 3.85 ns

Relays or repeaters on some branches alone spread the arrivals, so the
flow keeps the builder's own bound of 300 um between cells and the split,
and puts each SRAM relay and its drive buffer beside the driver of the net
that feeds it, so that the tree net sees one pin more. In the variant
before the last, two SRAM pins still came 3 to 10 ps ahead of the earliest
register at ff, and the relays' wires slowed the nets they hung on.

Far port gates
--------------

The variant above held every pin within 150 ps on the estimates, but the
first layout built with it, read on the sign-off's extraction, put the
gates of the code tables' far read ports at 185.5 ps at tt: their gates lie
700 to 1,100 um from the drive buffer, down the east margin. One repeater
halfway still left 165 ps at its input, since the tune had moved the drive
buffer 742 um from it, and 153 ps once it went to the middle of the way.
Each gate more than 400 um from its relay now takes two repeaters, spread
evenly along the way the wire runs (along the strip, then down the gap or
margin), and the tune holds their inputs and the gate's to 0.17 ns at ss on
the estimates. Eight leaf buffer inputs had come out at 151.5 to 151.8 ps,
so the split now aims at 0.18 ns at ss. The release candidate's pins
inside the trees are then all within 141 ps at tt on the sign-off's
extraction.

Reset tree
----------

The planned core reset tree (commit 1b9ea40) was judged on one placement of
release 1.2 before the pins and columns were frozen, against release 1.1's
tree built on the same global placement, with ``make reset-trees-placed``
on the placement estimates:

.. list-table:: Core reset tree on one placement of release 1.2 (estimates)
   :header-rows: 1

   * - build
     - depth
     - cells
     - spread at ss
     - spread at ff
     - worst slew at ss
   * - release 1.1's tree, slew target 0.4 ns
     - 7 to 9
     - 200
     - 1.578 ns
     - 0.587 ns
     - 0.390 ns
   * - planned, slew target 0.4 ns
     - 10
     -
     - 0.646 ns
     -
     -
   * - planned, slew target 0.3 ns
     - 10
     - 244
     - 0.383 ns
     - 0.150 ns
     - 0.300 ns

On release 1.1's placed database the same report gives 1.692 ns at ss, and
its final layout (release 1.1.1) 1.901 ns, so the estimates understate the
final spread by about 12% at ss. The target of 0.3 ns narrows each level's
delay range, at the cost of 29 ``buf_4`` grown to ``buf_8`` or ``buf_12``.

Pins and macro columns
----------------------

The first floorplan that placed the pins from the reference abstract used
the pin placer's own command with each rectangle's centre. The pins are
0.485 um deep, so their centres lie half a database unit off the grid, and
the detailed route ended with 278 off-grid markers at the south pins. The
floorplan now writes each pin's rectangle into the database as it stands in
the abstract, and the route ends clean.

The macro columns follow from the signals that leave each gap, and each
SRAM port clock now leaves its gap as a net of its own. ``table_cache`` and
``build_scratch`` moved one site west (1,334.92 um against 1,335.38 um, and
1,344.58 um against 1,345.04 um). The floorplan settings now hold the
columns of release 1.1.1, and the floorplan reports any column that the
gaps would move.

.. list-table:: Before and after, on the layouts of this record
   :header-rows: 1

   * - figure
     - first layout
     - release candidate
   * - sign-off
     - ``electrical``, ``record`` fail
     - ``record`` fails alone (figures of release 1.1)
   * - pins inside the trees over 150 ps at tt
     - 1,270 (extracted)
     - 0, worst 141 ps (extracted)
   * - abstract against release 1.1.1
     - 293 differences
     - equal
   * - setup at ss
     - +0.499 ns
     - +0.583 ns
   * - power on the workload (estimate)
     - 82.90 mW
     - 84.50 mW
   * - core reset tree spread at ss
     - 0.473 ns
     - 0.506 ns

The release candidate's column is the sign-off of the layout before the
columns were frozen, apart from the slew, which was read on the final
candidate; the release run (record r106) gives the figures of the layout
handed off. One layout built under the own checks at 4 threads ended with
two wiring faults: a relay that the routed ECO stage had made a ``buf_16``
moved its neighbours, and the repair's own routing round left their nets
open. The stage now routes again the nets of every cell that it or the
legalizer moved, and the same layout at 8 threads ended clean.
