r07 The floorplan check on a bad input
======================================

``scripts/check_floorplan.py`` was run on a copy of the r06 DEF in which
``u_buffer.buf_bank1.u_macro`` was turned from ``FN`` (MY) to ``S`` (R180),
and ``lit_valid`` was moved to the south edge. It failed on both and on
nothing else::

   check: FAIL macro u_buffer.buf_bank1.u_macro: FIXED S at (577.59, 963.03), planned FN at (576.84, 962.60)
   check: FAIL pin sides: 167 pins, 1 off their edge ['lit_valid']
   check: FAIL, 2 failed

On the unchanged DEF it passed all items, among them the nine chains traced
from ``scan_in`` to ``scan_out`` (1,342 or 1,343 flops on each ``clk``
chain), one clock a chain, no chain ending on a synchronizer's first stage,
and every scan flop on a chain. It does not judge the length of the chains'
wires, which is how the fault of r03 went through.
