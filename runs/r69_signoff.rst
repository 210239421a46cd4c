r69 Whole sign-off with the test pins moved
===========================================

``signoff run signoff/henc.toml -j 4 --record`` on the layout of the flow at
commit 6efcebf (frozen RTL 1a564d9, test pins under gap 3-4), built from a
clean stage chain with 8 threads. The layout is the same as r68d: the router
rested at 44,103 markers, 39,751 after the ECO stage. The sign-off took 27
minutes. The verdict is ``SIGNOFF FAIL``: 20 checks pass, ``slack`` and
``clocks`` fail, and ``gatesim`` and ``rtl`` fail only on pending rows that
no longer fail. ``routing``, ``antenna``, ``drc``, ``lvs`` and
``electrical`` stay open. ``runs/r69_signoff.txt`` holds the report's lines.

.. list-table::
   :header-rows: 1

   * - figure
     - r67 (layout r64)
     - r69 (layout r68)
   * - routing (sign-off's count)
     - 21,210
     - 27,023
   * - DRC
     - 15,036
     - 11,403
   * - LVS shorts, macro-edge faults
     - 168, 57
     - 132, 47
   * - antenna nets
     - 385
     - 426
   * - setup WNS at ss, func
     - -2.732 ns (15 ends)
     - -1.960 ns (37 ends)
   * - hold WNS
     - -0.101 ns at ss
     - +0.007 ns, met at every corner
   * - port skew at ss
     - 1.244 ns
     - 0.475 ns, met
   * - clock-pin slew at tt
     - 509.2 ps
     - 772.1 ps
   * - IR drop, power
     - 0.09%, 108.2 mW
     - 0.13%, 108.9 mW (estimates)

The rows for ``rtl``, ``gatesim`` with ``+header_race``, hold and the port
skew are taken out of ``signoff/pending``, and a row for the setup miss at
the slow corner is added.

The setup miss is the half-cycle packer path from ``buf_bank2`` to
``code_table1``:

.. code-block:: text

   1.2637  0.0292  10.6777 v u_buffer.buf_bank2.u_macro/clk0
   0.2680  3.4552  14.1328 v u_buffer.buf_bank2.u_macro/dout0[2]   (501.0 fF)
   0.0926  0.7183  14.8511 v max_cap47921/X
   ...
   0.2541  0.0109  17.8491 v u_packer.u_lookup.code_table1.u_macro/addr0[1]
                   15.8887   data required time
                   -1.9604   slack (VIOLATED)

The bank's clock pin sees 1.26 ns of slew on the leaf net that it hangs on,
and its read pin drives 501 fF of wire to the first buffer, a detour round
the crowded mouth of channel A in column 1, so the read takes 3.46 ns
against about 2 ns at a normal load (estimate, typical-only SRAM model).
The clock slew now peaks at ``u_merge.g_run[5].read_high`` (772 ps at tt),
a register behind one of the builder's clock gates.
