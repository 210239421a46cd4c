r78 Drivers beside the SRAM inputs and the input ports
======================================================

The SRAM's Liberty tables stop at an input slew of 0.04 ns, and its address
and mask pins ask for that much, which no cell meets at the slow corner. Up
to r77 the layout's Liberty copy dropped the limit and the pins fell under
the design's 0.75 ns, so repair drove them from wherever the logic sat: on
the routed layout of r77 the worst SRAM input saw 1.58 ns at ss (``buf_bank2``
``din0[3]``) and 355 of 482 inputs in use were over 0.3 ns. Every figure on
such a pin is read far past the end of the tables. The input ports had the
same fault on a smaller scale: placement moved their buffers away from the
pins, and ``lit_data[11]`` reached an antenna ratio of 2,273 at its buffer
(r71).

The placement stage now puts a ``buf_4`` beside every SRAM input that is in
use (482 of them, the clock pins and tied pins aside), 3 um out from the
pin's edge, in the region of the unit that owns that place, and keeps it
from later repair (``flow/pin_drivers.tcl``). Each input port's buffer is
moved to its pin (57 ports). The layout's Liberty copy holds every SRAM data
input to 0.3 ns (``SRAM_INPUT_SLEW`` in the Makefile), which such a driver
meets: placed and legalized, the drivers give a median of 0.094 ns and at
most 0.198 ns at the output at ss on placement estimates, all within 18 um
of their pins. Without the region rule the legalizer moved the drivers of the
code tables and the scratch memory up to 400 um, into the regions of their
units.

.. list-table:: Before and after, layout with the clock clusters of r77
   :header-rows: 1

   * - figure
     - r77
     - r78
   * - global route, tracks over 115% / gcell edges short
     - 12,078 / 4,082
     - 10,481 / 2,216
   * - router markers when it rested
     - 12,898
     - 9,619
   * - markers after the ECO stage
     - not read
     - 8,945
   * - antenna nets after routing
     - 458
     - 429
   * - worst SRAM input slew at ss, extracted (``make sram-inputs``)
     - 1.580 ns, 355 of 482 over 0.3 ns
     - 0.530 ns (``hist_bank1`` ``addr1[6]``), 23 over, median 0.10 ns
   * - worst SRAM input slew at ff, extracted
     - 0.710 ns, 26 over
     - 0.210 ns, none over
   * - sign-off port skew at ss
     - 0.726 ns, 1 of 133 over
     - passes
   * - sign-off clock-pin slew at tt
     - 361 ps at 285 pins
     - 360 ps at 191 pins
   * - sign-off setup at ss
     - -0.957 ns, 51 ends
     - -1.322 ns, 48 ends (``buf_bank2`` ``dout0[10]`` to ``code_table1``
       ``addr1[1]``)
   * - sign-off recovery at ss
     - met
     - -0.379 ns, 8 ends (``u_core_reset.stage2`` to ``u_sequencer`` resets)
   * - sign-off electrical slew at ss
     - 447 pins over 0.75 ns
     - 405 pins over

The sign-off figures come from ``signoff run --only clocks,slack,electrical``
on each routed layout, and the SRAM input figures from
``flow/sram_inputs.tcl`` on the sign-off's extracted wires. Figures on SRAM
paths are estimates (typical-only SRAM model). The 23 SRAM inputs still over
0.3 ns lie where the route detours (``hist_bank1`` in column 1, ``buf_bank3``
at gap 3-4). The setup miss of the half-cycle packer path and the new
recovery miss on the core reset's tree sit on detoured wires too, and are
judged again once the route closes. The change is kept.
