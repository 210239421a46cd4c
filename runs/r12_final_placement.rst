r12 Placement with the r06 settings on the latest RTL
=====================================================

After r10 and r11, the floorplan settings went back to those of r06 and the
design was rebuilt from the RTL of commit 31cd64e (41,369 cells, 10,788
registers). This is the placed design that the floorplan guide describes.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r12
   * - cells
     - 41,838
     - 41,369
   * - placed WNS, TNS, hold (ns)
     - +0.23, 0, +0.35
     - +0.31, 0, +0.26
   * - routed WNS, TNS (ns)
     - -0.80, -11.87
     - -0.95, -17.77
   * - overflow
     - 49,913
     - 56,011
   * - signals through the middle row
     - 794
     - 746

The floorplan check passed, and ``make equiv`` proved the placed netlist
equal to the RTL with ``scan_en`` at 0 (the 13,888 dropped instances are the
taps). The worst paths at global route:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells (logic)
     - slack
   * - ``u_buffer.buf_bank0.u_macro/dout0[5]`` (falling edge)
     - ``u_packer.u_lookup.code_table1.u_macro/addr0[4]``
     - 13 (7)
     - -0.95 ns
   * - ``u_engine.u_builder.read_data[1]``
     - ``u_engine.u_expander.length_count[4][8]``
     - 31 (23)
     - -0.74 ns
   * - ``u_engine.bank``
     - ``u_engine.u_hist.seen0``
     - 28 (13)
     - -0.72 ns

The first path leaves ``buf_bank0`` at 6.64 ns, reaches the bank select
(``u_buffer._0509_``) at 9.71 ns through four buffers, and the address pin of
``code_table1`` at 12.97 ns, against 12.02 ns required::

   0.39    6.64 ^ u_buffer.buf_bank0.u_macro/dout0[5]
   0.84    9.71 ^ u_buffer._0509_/X (sky130_fd_sc_hd__a221o_4)
   0.89   11.81 ^ u_packer._05109_/X (sky130_fd_sc_hd__a22o_2)
   0.01   12.97 ^ u_packer.u_lookup.code_table1.u_macro/addr0[4]
          -0.95   slack (VIOLATED)

After placement, with estimated wires, the worst clock paths were the
literal input (``lit_valid`` to ``u_intake.beat_count[6]``, 9 logic cells,
+0.31 ns) and the scorer's costs (``u_engine.u_scorer.product0[3][0]`` to
``cost[3][15]``, 18 logic cells, +0.31 ns). No clock tree or detailed route
was run; the SRAM figures are estimates on its typical-only Liberty.
