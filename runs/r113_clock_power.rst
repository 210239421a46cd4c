r113 Clock tree power of release 1.2 by kind
============================================

Release 1.3 must bring the clock tree group's power on the workload from
19.26 mW (release 1.2, release run r106) to at most 16.5 mW, as the
sign-off reports it in ``clock_power_mw``: every leaf instance whose output
carries a clock and that is not a register, at tt_025C_1v80 on the extracted
wires, with the activity of the workload run on the final netlist. This
record splits r106's figure by kind of cell and calibrates an estimate of
the same figure at the clock tree stage. Like every power figure of the
project, both rest on the SRAM's typical-only view and are estimates.

The split was made by ``make clock-power-split
CLOCK_POWER_SIGNOFF=/var/cache/henc-rel12-build/signoff/henc``, from r106's
power report, clock groups, typical SPEF and ``report.json``, with the
typical Liberty views of the cells and the SRAM. It adds up to the
report::

   clock power: total 19.263 mW, report clock_power_mw 19.263 mW
   clock power: the split adds up to the report within 0.1%

.. list-table:: Clock group of r106 by kind (tt_025C_1v80, extracted wires, workload activity)
   :header-rows: 1

   * - kind
     - cells
     - internal mW
     - switching mW
     - total mW
     - share
     - wire's share of switching
   * - original clock gates (sdlclkp_4, sdlclkp_1)
     - 192, 16
     - 0.470
     - 0.014
     - 0.484
     - 2.5%
     - 36%
   * - gate copies, sdlclkp_4
     - 996
     - 2.301
     - 0.110
     - 2.411
     - 12.5%
     - 39%
   * - gate copies, sdlclkp_1
     - 466
     - 1.016
     - 0.009
     - 1.025
     - 5.3%
     - 31%
   * - SRAM port gates and pin buffers
     - 16, 16
     - 0.062
     - 0.019
     - 0.081
     - 0.4%
     - 25%
   * - SRAM clock relays
     - 16
     - 0.113
     - 0.036
     - 0.149
     - 0.8%
     - 9%
   * - relay drive buffers and repeaters
     - 28
     - 0.405
     - 0.524
     - 0.930
     - 4.8%
     - 92%
   * - clock pin buffers
     - 2
     - 0.024
     - 0.042
     - 0.066
     - 0.3%
     - 69%
   * - tree root and trunk
     - 19
     - 0.238
     - 0.292
     - 0.529
     - 2.7%
     - 65%
   * - tree fan-out buffers
     - 22
     - 0.303
     - 0.401
     - 0.704
     - 3.7%
     - 58%
   * - tree leaf buffers
     - 446
     - 3.548
     - 4.023
     - 7.571
     - 39.3%
     - 38%
   * - splits of root and trunk
     - 49
     - 0.399
     - 0.490
     - 0.889
     - 4.6%
     - 80%
   * - splits of fan-out buffers
     - 44
     - 0.618
     - 0.782
     - 1.400
     - 7.3%
     - 56%
   * - splits of leaf buffers
     - 92
     - 1.312
     - 1.713
     - 3.025
     - 15.7%
     - 38%
   * - total
     - 2,420
     - 10.809
     - 8.455
     - 19.263
     - 100%
     - 47%

Leakage is 0.03 uW in all and is left out of the table.

What costs most
---------------

The leaf level costs most. The leaf buffers and their splits, 538 cells,
take 10.60 mW (55%). They drive 2,965 registers directly and the clock pins
of 1,686 gates, gate copies and SRAM port gates, 9.1 sinks a net on average
(1 to 16). On their nets the pins outweigh the wire, 13.9 pF against
8.3 pF, and a gate's clock pin (4.5 fF on sdlclkp_4) loads the tree 2.4
times as much as a register's (1.9 fF on sdfxtp_1). Of the 8.30 mW of
switching on all ungated tree nets, the wire takes 3.92 mW, the gate and
copy clock pins 1.87 mW, the register clock pins 1.50 mW and the tree cells'
inputs 1.01 mW. The 191 leaf drivers that are clkbuf_16 (101 leaf buffers
and 90 leaf splits, since a split copies the cell it splits) spend 14.4 uW
each in internal power, against 7.1 uW for a clkbuf_8 and 3.7 uW for a
clkbuf_4.

The 208 gates and their 1,462 copies cost 3.92 mW of their own, nearly all
internal power (3.79 mW), because a gate's clock input and latch switch in
every cycle whatever the enable. Their gated outputs cost 0.13 mW. Each
copy costs about 2.3 uW of its own and about 1.2 uW more on its leaf net.
The copies hold 3.6 registers on average::

   registers behind each of the 1462 gate copies (min, mean, max): 1, 3.60, 8
     by registers behind them: 1: 170, 2: 377, 3: 212, 4: 334, 5: 181, 7: 46, 8: 142
   gates with their copies: 208 gates in 1670 cells, where 812 cells of 8 registers would do (858 more)

The 547 copies with one or two registers cost 1.21 mW of their own. The
cut at 60 um a cluster (record r77) splits most register groups, because
placement spreads the registers behind one gate.

The 185 split buffers take 5.31 mW (27.6%). Twenty-four cells drive no
load at all (0.157 mW), in chains under ``clkbuf_1_0_0_clk``,
``clkbuf_2_0_0_clk`` and ``clkbuf_6_0_0_clk``::

   - clknet_2_0_0_clk ( clkbuf_2_0_0_clk X ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0 ;
   - clknet_2_0_0_clk_split1 ( clkbuf_2_0_0_clk_split1 X ) + USE CLOCK ;
   ...
   - clknet_2_0_0_clk_split1_split2_split3_split4_split1_split2 ( clkbuf_2_0_0_clk_split1_split2_split3_split4_split1_split2 X ) ( clkbuf_3_0_0_clk A ) + USE CLOCK

The split of slow tree nets in the clock tree stage hands the second half
of a net's loads to the copy. A net with one load hands over that load and
leaves the buffer without one, and the next pass does the same to the copy,
so a single slow trunk wire becomes a chain of idle buffers with the load
at its end.

The SRAM port clocks take 1.16 mW in 76 cells. The 28 clkbuf_16 drive
buffers and repeaters take 0.93 mW of it, 92% of their switching in 1.87 pF
of wire to the far ports.

What a leaner tree could change
-------------------------------

The figures below are bounds read from the split, not layouts.

- Fewer gate copies where a gate's registers sit together: every copy
  removed saves about 3.5 uW and a share of a leaf buffer. The copies of
  one or two registers account for about 1.8 mW with their leaf pins, and
  eight registers a cell (858 cells fewer) for up to 3.0 mW, if the gated
  nets carry the wider span within the slew limit.
- Smaller leaf buffers: each of the 90 clkbuf_16 leaf splits drives half
  the net of another clkbuf_16. A clkbuf_8 in place of a clkbuf_16 spends
  7.3 uW less in internal power and loads the net above with 3.7 fF less,
  about 8 uW a cell: 0.7 mW for the 90 splits and 1.5 mW for all 191, where
  the slew limit allows it.
- Stronger trunk drivers in place of splits: the 93 root, trunk and fan-out
  splits take 2.29 mW. A net with one slow load needs a larger cell or a
  repeater, not a split, which would remove the 24 idle buffers
  (0.157 mW). Another 13 trunk splits drive one load each.
- A tree from the floorplan's regions: one tree for the whole die feeds the
  far SRAM ports through 0.93 mW of drive buffers and repeaters, and the
  trunk and fan-out nets spend 56% to 80% of their switching in wire. A
  branch for each unit region and macro row would feed the registers and
  ports of a region from nearby.

On these bounds, fewer gate copies and smaller leaf drivers together could
give the 2.76 mW that release 1.3 needs. Only a layout shows how much of
them the slew limits leave.

Estimate at the clock tree stage
--------------------------------

``make clock-power`` reads the clock tree stage's database at the typical
corner (the cells' tt_025C_1v80 view and the SRAM's typical view) with the
placement wire estimates of the clock tree stage. It walks each clock's
trees from its port. Every tree net toggles twice a period (80 MHz for
``clk``, 50 MHz for ``hclk``) with a duty of one half. Each original gate
takes the activity of its ``GATE`` and ``GCLK`` pins from the workload run of
the sign-off named in ``CLOCK_ACTIVITY``, each copy takes its gate's, the
SRAM pin buffers take their gate's ``GCLK`` activity, and every scan enable
is held low. The estimate stops on a gate without an entry in that table.

On release 1.2's build and sign-off folder of r106::

   make clock-power THREADS=4 CLOCK_POWER_ODB=/var/cache/henc-rel12-build/henc/5_cts.odb \
     CLOCK_ACTIVITY=/var/cache/henc-rel12-build/signoff/henc/activity/activity.tcl \
     CLOCK_POWER_REFERENCE=/var/cache/henc-rel12-build/signoff/henc

   clock power: 0 cells only in the estimate, 0 only in the sign-off
   clock power: ESTIMATE total 19.178 mW
   clock power: sign-off 19.263 mW, estimate over sign-off 0.9955

``7_final.odb`` on the same estimates gives 19.178 mW as well, with the
same clock cells and 0.002 pF more wire in all.

.. list-table:: Estimate on 5_cts.odb against the sign-off of r106
   :header-rows: 1

   * - kind
     - estimate mW
     - sign-off mW
     - ratio
     - wire pF, estimate and extracted
   * - gates and gate copies
     - 3.925
     - 3.920
     - 1.001
     - 8.37, 7.62
   * - SRAM port gates, pin buffers and relays
     - 0.232
     - 0.230
     - 1.009
     - 0.07, 0.06
   * - relay drive buffers and repeaters
     - 0.865
     - 0.930
     - 0.930
     - 1.63, 1.87
   * - clock pin buffers
     - 0.064
     - 0.066
     - 0.965
     - 0.13, 0.14
   * - tree root, trunk and fan-out buffers
     - 1.183
     - 1.233
     - 0.959
     - 1.44, 1.63
   * - tree leaf buffers
     - 7.675
     - 7.571
     - 1.014
     - 6.23, 5.85
   * - splits of root, trunk and fan-out buffers
     - 2.199
     - 2.289
     - 0.961
     - 2.86, 3.19
   * - splits of leaf buffers
     - 3.036
     - 3.025
     - 1.004
     - 2.52, 2.49
   * - total
     - 19.178
     - 19.263
     - 0.996
     - 23.25, 22.85

The internal power matches (10.809 mW in both). The switching power is 1.0%
low (8.369 mW against 8.455). The placement estimates price the leaf
buffers' wire 6.5% high and the long wires of the trunk, its splits and
the relay drive buffers 10% to 13% low, so the two errors nearly cancel on
release 1.2's tree. The gated nets' wire is priced 10% high, which moves
little, since those nets seldom switch. A variant that moves power
between the leaves and the trunk is therefore judged to a few percent of
the power it moves, and a difference of the total under about 1% (0.2 mW)
is within the estimate's error.

Seen to fail
------------

The split stopped, with exit 1, on a folder without ``power/clocks.log``,
on a clock group line without a name, on a ``report.json`` whose
``clock_power_mw`` was raised by 0.2%, and on a power report without one
clock group instance. The estimate stopped on an activity table that does
not exist and on one without the ``GATE`` entry of one packer queue gate,
and its table reader on a line with a field that is not a number.

Not run or not checked
----------------------

The estimate is calibrated on one layout only. No clock tree variant was
laid out and signed off, so how the estimate tracks a different tree rests
on the per-kind ratios above. The fixed enable activity that the estimate
could take in place of a workload table was not tried. The split names
kinds by the clock tree stage's cell names, so a renamed cell lands under
``other``, which the split lists by name but does not stop on. The savings
in the list above are bounds from r106's figures, and none was laid out.
