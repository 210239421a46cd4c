r71 Whole sign-off with the builder moved east
==============================================

``signoff run signoff/henc.toml -j 4 --record`` on the layout that the flow
builds at commit 0d23da0 (frozen RTL 1a564d9, builder's region 150 um from
the open centre's west end, bus pins under gap 1-2), 8 threads. The flow
gave the same route as r70f: 14,443 markers when the router rested, 13,965
after the ECO stage. The sign-off took 28 minutes. The verdict is
``SIGNOFF FAIL``: 22 checks pass, ``clocks`` fails on the port skew, and
``routing``, ``antenna``, ``drc``, ``lvs``, ``slack`` and ``electrical``
stay open under their pending rows. ``runs/r71_signoff.txt`` holds the
report's lines.

.. list-table::
   :header-rows: 1

   * - figure
     - r69 (layout r68)
     - r71 (layout r70f)
   * - router markers (the router's count)
     - 44,103
     - 14,443
   * - routing (sign-off's count)
     - 27,023
     - 20,893
   * - DRC
     - 11,403
     - 4,915
   * - LVS shorts, macro-edge faults
     - 132, 47
     - 156, 79
   * - antenna nets
     - 426
     - 460
   * - setup WNS at ss, func
     - -1.960 ns (37 ends)
     - -1.061 ns (17 ends)
   * - setup WNS at tt and ff
     - +0.04, +1.43 ns
     - +1.92, +2.87 ns
   * - hold WNS
     - +0.007 ns
     - +0.001 ns, met at every corner
   * - port skew at ss
     - 0.475 ns
     - 1.143 ns (46 of 133 port registers)
   * - clock-pin slew at tt
     - 772.1 ps (3,405 pins)
     - 559.3 ps (2,145 pins)
   * - IR drop, power
     - 0.13%, 108.9 mW
     - 0.18%, 108.5 mW (estimates)

Before the sign-off the flow read, on placement estimates: placed WNS +0.27
ns and hold +0.33 ns; after the clock tree WNS +0.10 ns and hold +0.10 ns
with 270 hold buffers, ``clk`` skew 1.14 ns at ss and 0.44 ns at ff, SRAM
clock pins within the registers' arrivals; at global route WNS -0.93 ns, TNS
-5.61 ns, hold -0.15 ns.

The setup miss is still the half-cycle packer path from ``buf_bank2`` to
``code_table1`` (-1.061 ns). The port skew, met in r69, now fails: the
packer's output registers (``u_packer.u_output.out_data``) are clocked 1.14
ns after the mean of the port registers at ss, since the tree is balanced
over all registers, whose arrivals spread by 1.14 ns, and not over the port
registers alone. A row for it joins ``signoff/pending``.
