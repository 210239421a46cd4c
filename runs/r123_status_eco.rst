r123 Release 1.4.1: the STATUS ECO on release 1.4's layout
==========================================================

Release 1.4.1 adds ``STATUS`` at 0x030 to the bus slave as a metal-only
ECO on release 1.4's routed layout (Further-HENC specification, Release
1.4.1). This record follows the ECO from the count of gates to the layout
of the release commit. The base is release 1.4 rebuilt from commit d7f2a01
by that commit's own make at 8 threads. In the development build and in a
clean clone its final DEF came out with SHA-1 56fbee606095, that of
release run r119, and ``make base-identity`` checks it before every ECO
run. Slacks are the sign-off's (``signoff run ... --only timing``) and
every figure on an SRAM path is an estimate on the SRAM's typical-only
model.

Gates counted on the base netlist
---------------------------------

``make eco-changes`` compares the synthesized netlists of release 1.4 and
of the patched RTL register by register on 4,096 random vectors: every read
data register and ``state[0]`` and ``state[1]`` differ, since a read of
0x030 now loads the read data and stays in ``IDLE`` where it took ERROR
before. The RTL patch keeps ``STATUS`` on the ``REVISION`` side of the local
select, so the read data differ from ``REVISION`` in bits 0, 10 and 16
alone.

Read on release 1.4's final netlist, synthesis made the local select from
two nets, ``u_control._0077_`` (not index 3, for the patch bits 0, 1 and 6
that ``ID`` sets) and ``u_control._1050_`` (a ``REVISION`` read, for the
other bits), decoded the mapped range as ``~(haddr[5] & haddr[4])`` inside
``u_control._1177_``, and the local registers as index 0 or 3 in
``u_control._1182_``. The patch ``eco/status.tcl`` keeps every gate and
net of the base and adds:

.. list-table::
   :header-rows: 1

   * - change
     - gates
   * - index 12 mapped: bit 5 of the mapped decode only where bits 3 and 2
       are not both low
     - ``nor2``, ``mux2``
   * - index 12 local: address bits 5 and 4 equal in place of both low
     - ``mux2``
   * - both selects steered to the ``REVISION`` side for index 12
     - ``nor2``, ``inv``
   * - bits 10 and 16 cleared on a ``STATUS`` read
     - two ``mux2``
   * - bit 0 the core reset on a ``STATUS`` read
     - ``a21oi``, ``mux2``
   * - patch bit 0 to its tie's high output
     - none

That is nine gates (five ``mux2``, two ``nor2``, one ``inv``, one
``a21oi``) against the reviewer's estimate of 9 to 12 (design review row
DR-20). On the ECO layout the patched slave's registers and outputs equal
those of the patched RTL's synthesis on 20,000 random vectors
(``scripts/changed_registers.py``), and the sign-off's ``equiv`` and
``rtl`` prove the final netlist against both.

Layout attempts
---------------

.. list-table::
   :header-rows: 1

   * - attempt
     - routing
     - result
   * - a: eight gates, the mapped select from the decode's own
       ``_0078_``, routed on met1 to met3
     - 25 changed nets and 16 freed from used spares' outputs
     - stopped: an antenna fault on ``eco_local_index`` that bridges on
       met1 to met3 do not cure, and two shorts on met2 where more nets
       crossed than tracks, at (887, 477) to (894, 481) um
   * - b: as a, routed on met1 to met4
     - 41 nets, 33 of them routed again
     - clean; frozen passes with met5 and via4 unchanged; setup +0.920 ns
       and hold +0.121 ns at 80 MHz; electrical fails on 12 pins, the worst
       1.009 ns of slew at ss on ``u_control._1181_/Y`` (an ``o21ai_1``)
       and the mapped select's spare 66.6 um away
   * - c: the mapped select decoded again from the address buffers by a
       ninth gate (``nor2``)
     - 45 nets; global route one track short on met1 in ``bus1``, then 14
       markers after the detailed route
     - stopped on the markers, shorts between the changed nets at (874 to
       905, 476 to 486) um, where the held wires left them no room
   * - d: as c, global route allowed to end one track short, and a second
       attempt that frees every net within 3 um of the first attempt's
       markers
     - 145 nets: 9 new, 17 changed, 19 freed from used spares' and the
       moved tie's outputs, 100 freed round the markers
     - clean: no marker, no antenna fault; electrical passes; setup +0.922
       ns and hold +0.121 ns at 80 MHz

Attempt d is the release layout. The routes change li1 to met4 and their
vias (the ``[frozen]`` check of every layer lists changes on each), and
met5 and via4 stay as they are, which the sign-off configurations hold.
The used spares and the spares left are in the floorplan document (Spares
used by release 1.4.1).

Half-cycle read at 90 MHz
-------------------------

On attempt d's layout the 90 MHz grade's worst path is still the half-cycle
read from ``buf_bank0`` to ``code_table1``'s port 1 address, at +0.227 ns
against r119's +0.258 ns. Stage by stage the two reports differ on one net,
``net47385``, the read bus after the ``inv_12`` ``rebuffer47394``, which
the first attempt freed because its met1 lay over the outputs of
``spare_bus1_mux2_59`` and ``spare_bus1_mux2_36``. Routed again it carries
193.6 fF against 155.3 fF, and its driver and the next buffer take 31 ps
more::

  rebuffer47394/Y   r119: cap 155.3139  delay 0.1590   ECO: cap 193.6116  delay 0.1779
  rebuffer50544/X   r119: cap 159.8251  delay 0.4138   ECO: cap 160.5008  delay 0.4254
  slack             r119: 0.2579                       ECO: 0.2271

A choice of spares that avoided outputs under other nets' wires was tried
and dropped: it moved the mapped select to ``spare_control1_mux2_8``, 148.7
um from its farthest pin, where the patch asks for the nearest spares at
the read data registers. The edit now lists, for each spare that it takes,
the nets over its output. The floorplan document (Half-cycle read margin)
says what a later layout would change.

What was not done
-----------------

A route on met1 to met3 with attempt d's patch was not tried: 74 of the
136 base nets that attempt d routes again held met4 wires or vias in the
base, so met4 and via3 would change in any case. Fewer nets
freed round the markers (a smaller margin than 3 um) were not tried.
