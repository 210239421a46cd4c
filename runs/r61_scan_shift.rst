r61 Scan shift through every chain
==================================

The scan chains were checked only by the floorplan check, which reads their
clocks, order and ends from the chain report. This run shifts a pattern
through all nine chains of the placed netlist (``build/henc/3_place.v``,
SHA-1 5df911b75b8a, written by ``make place`` at RTL 31cd64e) with the
kit's cell and SRAM models, in four states, with cell delays and timing
checks off. ``make scan-sim`` copies the netlist and the chain report to
``build/scan/`` and runs ``tb/scan_shift_tb.sv``.

``test_mode`` and ``scan_en`` are held high, both resets are held inactive,
and every functional input is quiet. Both clocks run at 20 MHz (50 ns),
``hclk`` 10 ns behind ``clk``. Each chain gets its own pseudo-random bit
stream on its ``scan_in`` pin, driven at the falling edge of the chain's
clock (chains 0 to 7 on ``clk``, chain 8 on ``hclk``). Chain lengths come
from the chain report, which the runner reads strictly. A wrong header, a
row that does not parse, a count other than nine, or a clock other than
the one in Test of the integration guide stops the run.

At every falling edge from cycle L on, where L is the chain's length in the
report, ``scan_out`` must equal the bit driven L cycles earlier. Each chain
shifts L + 256 cycles, so 256 bits are compared a chain. An unknown value is
a failure.

Result
------

Every chain returns its pattern after exactly its reported length. The
flops start unknown, and ``scan_out`` stays unknown for L - 1 samples
while the chain fills (the first capture takes the idle 0 on ``scan_in``
before the pattern starts), which confirms the length a second way.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - unknown while filling
     - bits compared
     - wrong
   * - 0 to 6
     - ``clk``
     - 1,342 each
     - 1,341 each
     - 256 each
     - 0
   * - 7
     - ``clk``
     - 1,343
     - 1,342
     - 256
     - 0
   * - 8
     - ``hclk``
     - 51
     - 50
     - 256
     - 0

::

   chain 7: length 1343, 1342 unknown while filling, 256 bits compared, 0 wrong, 0 unknown
   chain 8: length 51, 50 unknown while filling, 256 bits compared, 0 wrong, 0 unknown
   SCAN SHIFT PASS

The run takes about one second.

Bad input
---------

A copy of the chain report with chain 3 one flop longer (1,343) and chain 8
one flop shorter (50) was kept in ``build/scan/bad/`` and given to the
runner through ``SCAN_CHAINS``. Both chains fail, and the other seven pass.

::

   chain 3: length 1343, 1341 unknown while filling, 256 bits compared, 139 wrong, 0 unknown
   chain 8: length 50, 50 unknown while filling, 256 bits compared, 119 wrong, 0 unknown
   SCAN SHIFT FAIL: 2 of 9 chains

Not checked
-----------

Shift timing is not simulated. The placed netlist has no clock tree, and
the cells run without delays, so hold on the chains is left to the timing
reports of the shift mode. Capture with ``scan_en`` low, the reset pins
under ``test_mode``, and the routed netlist (``7_final.v``) were not
simulated. The placed netlist is that of RTL 31cd64e, not of the current
RTL.

A second run in Verilator, in two states from random flop values, was
tried and did not get past the start. The built model reported
``SCAN SHIFT FAIL: no length for chain 0`` with every ``+lengthN`` given,
both with the plusarg names formed at run time and with literal names, so
the testbench runs in the simulator of ``make scan-sim`` only, and the
cause was not found.
