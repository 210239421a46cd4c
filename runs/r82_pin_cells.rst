r82 Cells beside the SRAM pins in the gaps
==========================================

Sign-off r81 left the electrical check open on two classes that the review
of r80 had foreseen (design review rows R6-2 and R6-3). The gaps of the
turned arrangement had rows only within 40 um of their mouths, so the read
data pins deep in a gap drove up to 500 um of wire to the first cell (427
pins over their 27.6 fF, worst ``code_table1`` ``dout1[24]`` 283 fF at ss),
and the drivers of the SRAM inputs there stood at the mouths (363 of 482
more than 100 um from their pins, 34 inputs over 0.3 ns). The output ports'
buffers had been pushed out of the packer's region, and the bus ports'
buffers stood at the mouth of south gap 2-3, far from their pins on the die
edge.

The floorplan now keeps the rows deep in the gaps and in the margins, as an
exclusive region, ``pin_cells``, whose members are the cells that stand
beside the SRAM pins and the ports, and the taps there. Other cells stay
out, so nothing ties the two sides of a macro together, which was the
reason for dropping the rows (r80). Each read data pin in use (408) gets a
``buf_4`` beside it, each SRAM input driver joins the region where it stands,
and so do the SRAM clock buffers and the port buffers. The floorplan check
allows members of the region in the gaps and margins and fails on any other
cell there (seen on a copy of the placed DEF with one logic cell moved into
north gap 1-2). The supply check finds every shape of both nets connected.

.. list-table:: Before and after, ``signoff run --only slack,clocks,electrical``
   :header-rows: 1

   * - figure
     - r81
     - r82
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
   * - SRAM input drivers over 100 um from their pins
     - 363
     - 29
   * - capacitance at ss
     - 427 pins over
     - pass
   * - slew at ss
     - 370 pins over 0.75 ns
     - 6 pins over, worst 0.791 ns (``buf_bank2`` ``din0[26]`` driver's
       input)
   * - SRAM inputs over 0.3 ns at ss (``make sram-inputs``)
     - 34, worst 1.25 ns
     - 2, worst 0.41 ns (``code_table0`` ``csb1``)
   * - setup at ss, hold at ff
     - -1.270 ns, +0.069 ns
     - +0.230 ns, +0.050 ns
   * - clock-pin slew at tt, port skew at ss
     - 228 ps, pass
     - 137 ps, 0.451 ns (pass)

The six pins left over 0.75 ns are inputs of SRAM input drivers on the
shared write bus, where repair read 0.75 ns or less on its own extraction.
The layout's constraints therefore hold every pin to 0.65 ns, a margin under
the sign-off's 0.75 ns; the whole sign-off r83 runs on that layout. Figures
on SRAM paths are estimates (typical-only SRAM model).
