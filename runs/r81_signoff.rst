r81 Sign-off of the closed route
================================

The whole sign-off ran on the layout of commit 0ad18bb (RTL 1a564d9, the two
rows of turned macros of r80 with the clock clusters of r77, the SRAM input
drivers of r78 and a clock buffer at every SRAM clock pin), rebuilt from
committed files in a copy of the repository, in both modes at every corner
(``signoff run signoff/henc.toml -j 8``). The copy had no lock beside it, so
the lock check did not run there. ``runs/r81_signoff.txt`` has the report's
lines.

The route closes: routing, DRC, both LVS items (shorts and the macro
edges) and antenna pass, where r71 had 20,893 routing faults, 4,915 DRC
faults, 156 shorts and 460 antenna nets. The port skew passes too. Those
checks failed only because their pending rows were still listed. The
project's own checks pass on the same layout: the scan shift through all
nine chains of the final netlist (``7_final.v``, 0 wrong bits), the
four-state reset simulation, the floorplan and scan check and the clock
tree report.

.. list-table:: Sign-off r71 against r81
   :header-rows: 1

   * - check
     - r71 (three rows)
     - r81 (two rows)
   * - routing, DRC, LVS, antenna
     - 20,893 faults, 4,915, 156 shorts and 79 macro edges, 460 nets
     - pass
   * - setup at ss (estimate)
     - -1.061 ns, 17 ends
     - -1.270 ns, 14 ends (``buf_bank2`` ``dout0[9]`` to ``code_table1``
       ``addr1[0]``)
   * - hold
     - met everywhere
     - met everywhere (+0.069 ns)
   * - port skew
     - 1.143 ns at ss, 46 of 133 over
     - pass
   * - clock-pin slew at tt
     - 559 ps at 2,145 pins
     - 228 ps at 19 pins (``u_packer.u_reader.word_addr[0]``)
   * - electrical slew at ss
     - 352 pins over 0.75 ns
     - 370 pins over, worst ``out_data[21]`` 4.24 ns
   * - electrical capacitance at ss
     - 36 pins over
     - 427 pins over, worst ``code_table1`` ``dout1[24]`` 283 fF
       against 27.6 fF
   * - SRAM inputs over 0.3 ns at ss (``make sram-inputs``)
     - not measured
     - 34 of 482, worst ``buf_bank3`` ``din0[16]`` 1.25 ns
   * - power on the workload, IR drop (estimates)
     - 108.5 mW, 0.18%
     - 111.8 mW, 0.034% (ideal supplies on the 150 met5 pin shapes of each
       rail)

What still fails lies where the turned arrangement put pins far from any
row, as the review of r80 foresaw (design review rows R6-1 to R6-3, R6-6).
The read-data pins deep in the rowless gaps drive up to 500 um of wire to
the first cell, over their 27.6 fF limit. The SRAM inputs there are driven
from the gap mouths. The half-cycle read from the buffer banks at the west
end to the code tables' port 1 address at the east end runs about 4 mm.
The output ports' buffers, put at their pins, were pushed out of the
packer's region by the legalizer, up to 300 um, which gives the worst slew;
the next commit lets them join the region. The clock pins over 150 ps sit
on leaf nets of the packer whose buffers, which join no region, stand
outside the packer's region. The record check failed because the figures
moved (cell area, wire length, power, endpoints) and had not been recorded
yet. Figures on SRAM paths are estimates (typical-only SRAM model).
