r67 Whole sign-off of the frozen RTL
====================================

``signoff run signoff/henc.toml -j 4 --record`` on the layout of r64, the
frozen RTL (commit 1a564d9) with the outline frozen (commit ef4de68), in both
modes (``func``, ``shift``) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
It took 27 minutes. The verdict is ``SIGNOFF FAIL``: 20 checks pass, four
fail (``gatesim``, ``rtl``, ``slack``, ``clocks``) and five are open under
their pending rows (``routing``, ``antenna``, ``drc``, ``lvs``,
``electrical``). ``runs/r67_signoff.txt`` holds the report's lines.

.. list-table::
   :header-rows: 1

   * - check
     - r42 (layout r41, RTL 31cd64e)
     - r67 (layout r64, RTL 1a564d9)
   * - routing (sign-off's own count)
     - 31,803
     - 21,210
   * - DRC (KLayout, kit deck)
     - 20,852
     - 15,036
   * - LVS shorts
     - 178
     - 168
   * - wires on an SRAM's inner metal
     - 880
     - 57
   * - antenna nets
     - 446
     - 385
   * - setup WNS at ss, func
     - +0.029 ns
     - -2.732 ns (15 ends)
   * - hold WNS at ss, tt, ff
     - -0.184, -0.111, -0.049 ns
     - -0.101, -0.072, -0.025 ns
   * - clock-pin slew at tt
     - 392.7 ps
     - 509.2 ps (3,235 of 10,802 pins)
   * - port skew at ss
     - 0.590 ns
     - 1.244 ns (30 of 134 port registers)
   * - IR drop
     - 0.10%
     - 0.09% (estimate)
   * - power on the workload
     - 107.6 mW
     - 108.2 mW (estimate)

The two fails in ``rtl`` and ``gatesim`` are pending rows that no longer
fail: the layout's netlist now matches the RTL, and the backpressure run
with ``+header_race`` passes on the synthesized and final netlists. Both rows
are removed from ``signoff/pending``.

The setup miss is new. The worst path runs from ``buf_bank2``'s read data
(``dout0[18]``) to the lookup capture ``u_packer.u_lookup.held_bytes[2]``,
the half-cycle packer path, and ``buf_bank2``'s read pins carry 430 to
461 fF against their 27.56 fF limit: the wires detour round the crowded
mouth of channel A in column 1 and get no repair on a route that does not
close. The other fails follow from the route as well: hold is repaired on
placement estimates at the slow and fast corners before routing, and misses
by up to 0.101 ns on the routed wires; the slew and capacitance misses lie on
detoured wires and on the antenna diodes that those wires needed.

The clock slew and port skew are the tree's own. The latest registers are
the builder's presort flops behind clock gates (``u_presort.g_layer[1].q``
at 5.611 ns against a mean of 4.367 ns at ss), and the worst slew is at
``u_intake.half_q`` (509 ps at tt). Record r63 traces the slew to the wires
behind the clock gates.
