r45 Routing without the clock nets' non-default rules
=====================================================

In r42, 880 places at the SRAM edges failed LVS where a wire touches an
SRAM's inner met3. The first of them lie on ``clknet_3_0_0_clk``, a clock
trunk with the tree's non-default rule, which the router wrote as taper
straight up across ``hist_bank0`` on met3, from y = 500.4 to 898.4 um,
inside the LEF's met3 obstruction:

.. code-block:: text

   - clknet_3_0_0_clk ( clkbuf_3_0_0_clk X ) ... + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
         NEW met3 TAPER ( 269215 500395 ) ( * 898365 )

The final DEF of r41 held 1,611 taper segments. r45 took the rule off the
28 ruled clock nets before global routing of the same r40 database and
routed again. Lock-step checks (``--only lvs,routing,antenna``, own output
folder) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r41 / r42
     - r45
   * - taper segments in the DEF
     - 1,611
     - 0
   * - router's count when it stopped
     - 89,180 after 7 rounds
     - 102,553 after 2 rounds
   * - wires on an SRAM's inner met3 (LVS)
     - 880
     - 1,550
   * - shorts (LVS)
     - 178
     - 311
   * - antenna nets
     - 446
     - 476

The wires across the SRAMs remained, now on ordinary nets, so the rule was
not their cause: the router lays wires over the macros' obstructions once a
route cannot close in the channels. The change was reverted, and the layout
of r41 stays the final one (``build/henc/7_final.*``). The SRAM edge faults
are listed as pending with the routing they come from.
