r117 Release 1.3 at 90 MHz: failing endpoints and path classes
===============================================================

Release 1.4 adds a 90 MHz grade (11.111 ns) to the 80 MHz product on one
layout. Before any RTL was changed, release 1.3's design was timed at
90 MHz three ways: release 1.3's routed layout (release run r115) timed at
11.111 ns on the sign-off's ss parasitics, release 1.3's RTL synthesized and
placed against the 90 MHz layout constraints, and that placement carried on
through the clock tree and routing and timed by the sign-off in both grades.
Every table is at ss with the scan flops, clock gates, 5% OCV and the setup
uncertainty of 0.375 ns in. The endpoint tables come from
``flow/endpoint_report.tcl`` (the router's timer, the worst path of each
``clk`` endpoint) and ``scripts/endpoint_table.py``, which groups the failing
endpoints by class, start unit and end unit. The 80 MHz column gives the
same endpoints' worst slack in the 80 MHz run beside it. Depth counts the
cells after the launching register. The net delay share counts only the
wires' own delay at the cell inputs, not the cell delay that the wire's load
adds, so it reads near zero everywhere. Paths that start or end at an SRAM
rest on its typical-only model and are estimates.

Release 1.3's layout at 90 MHz
------------------------------

Timed at 11.111 ns, r115's layout fails 427 endpoints (410 register to
register, 10 at the literal port, 7 into the builder's scratch SRAM), worst
-1.095 ns, against +0.294 ns at 80 MHz. The half-cycle class (buffer bank
read after the falling edge to the code tables' address) keeps +0.073 ns,
and the other 62 half-cycle endpoints more.

.. list-table:: Failing endpoints of release 1.3's routed layout at 90 MHz (r115, sign-off parasitics, router timer)
   :header-rows: 1

   * - class
     - start unit
     - end unit
     - endpoints
     - worst ns 90 MHz
     - worst ns 80 MHz
     - depth median (max)
     - net delay share
   * - register
     - ``u_engine.u_scorer``
     - ``u_engine.u_canon``
     - 43
     - -1.095
     - +0.294
     - 24 (28)
     - 0%
   * - register
     - ``u_engine.u_builder``
     - ``u_engine.u_builder``
     - 183
     - -1.046
     - +0.343
     - 26 (39)
     - 0%
   * - SRAM
     - ``u_engine.u_builder``
     - ``u_engine.u_builder``
     - 4
     - -1.017
     - +0.372
     - 32 (34)
     - 0%
   * - register
     - ``u_engine``
     - ``u_engine.u_builder``
     - 34
     - -0.988
     - +0.401
     - 28 (36)
     - 0%
   * - SRAM
     - ``u_engine``
     - ``u_engine.u_builder``
     - 3
     - -0.988
     - +0.401
     - 35 (37)
     - 0%
   * - register
     - ``u_engine.u_builder``
     - ``u_engine.u_scorer``
     - 7
     - -0.893
     - +0.495
     - 17 (18)
     - 0%
   * - register
     - ``u_engine.u_scorer``
     - ``u_engine.u_scorer``
     - 97
     - -0.893
     - +0.496
     - 17 (29)
     - 0%
   * - port
     - ``port lit_valid``
     - ``u_intake``
     - 9
     - -0.746
     - +0.618
     - 9 (11)
     - 0%
   * - register
     - ``u_engine.u_builder``
     - ``u_engine.u_expander``
     - 13
     - -0.685
     - +0.704
     - 30 (31)
     - 1%
   * - register
     - ``u_engine.u_header``
     - ``u_packer.u_output``
     - 23
     - -0.614
     - +0.775
     - 24 (24)
     - 1%
   * - register
     - ``u_engine.u_hist``
     - ``u_engine.u_builder``
     - 2
     - -0.284
     - +1.105
     - 26 (28)
     - 1%
   * - register
     - ``u_control.u_regs``
     - ``u_control.u_regs``
     - 2
     - -0.153
     - +1.236
     - 30 (30)
     - 0%
   * - register
     - ``u_packer.u_accumulator``
     - ``u_packer.u_accumulator``
     - 2
     - -0.144
     - +1.245
     - 24 (28)
     - 0%
   * - register
     - ``u_packer.u_queue``
     - ``u_packer.u_output``
     - 4
     - -0.129
     - +1.260
     - 22 (22)
     - 0%
   * - port
     - ``port lit_end``
     - ``u_intake``
     - 1
     - -0.098
     - +1.266
     - 8 (8)
     - 1%

Release 1.3's RTL placed at 90 MHz
----------------------------------

The same RTL synthesized and placed against the 90 MHz layout constraints
(``constraints90/henc90_flow.sdc``) fails 11 endpoints before setup repair
and 5 after it, all at the literal port but four paths from the header to
the output word. The 80 MHz column is r115's own placement.

.. list-table:: Failing endpoints placed at 90 MHz before setup repair (placement estimates, ideal clocks)
   :header-rows: 1

   * - class
     - start unit
     - end unit
     - endpoints
     - worst ns 90 MHz
     - worst ns 80 MHz
     - depth median (max)
     - net delay share
   * - port
     - ``port lit_valid``
     - ``u_intake``
     - 7
     - -0.819
     - +0.089
     - 7 (9)
     - 0%
   * - register
     - ``u_engine.u_header``
     - ``u_packer.u_output``
     - 4
     - -0.130
     - +0.408
     - 21 (21)
     - 0%

.. list-table:: Failing endpoints placed at 90 MHz after setup repair
   :header-rows: 1

   * - class
     - start unit
     - end unit
     - endpoints
     - worst ns 90 MHz
     - worst ns 80 MHz
     - depth median (max)
     - net delay share
   * - port
     - ``port lit_valid``
     - ``u_intake``
     - 5
     - -0.107
     - +0.853
     - 10 (11)
     - 0%

The deep classes of the routed table (builder, scorer, expander, header to
output) meet at placement with ideal clocks: the 90 MHz repair sizes them
(4,528 cells resized, 6,546 buffers inserted, 1.5% of the cell area), and
r115's layout fails them only because it was repaired for 12.5 ns.

The same placement routed and signed off
----------------------------------------

Carried on through the clock tree, routing and the flow's routed repair
(release 1.3's RTL, the layout constraints of the grade), the layout gives at
the sign-off (``signoff run ... --only timing``):

.. list-table:: Sign-off timing of release 1.3's RTL laid out at 90 MHz
   :header-rows: 1

   * - grade
     - setup ss ns
     - setup tt ns
     - hold ff ns
     - clk skew ss ns
     - electrical
   * - ``henc90`` (11.111 ns)
     - +0.013
     - +1.446
     - +0.073
     - 0.427
     - 1 read pin over its load
   * - ``henc`` (12.5 ns)
     - +0.707
     - +2.774
     - +0.073
     - 0.427
     - the same pin

All five worst setup paths at 90 MHz are half-cycle reads from
``buf_bank1`` to the address of ``code_table0`` (+0.013 to +0.157 ns). The
buffer bank's clock reached the SRAM at 3.705 ns after the falling edge and
the code table's port 1 clock at 3.383 ns, and the word passed an AND and
three AND-OR cells of the bank select in a chain, four inverters, the
packer's byte select, three buffers and the address pin's feed and driver.
The read pin over its load is ``buf_bank0``'s ``dout0[1]`` (30.44 fF against
27.56 at ss): its buffer, placed beside the pin, was moved 90 um by the
legalizing that follows repair.

Path classes and fixes
----------------------

.. list-table::
   :header-rows: 1

   * - class
     - worst before
     - fix
   * - half-cycle buffer read to the code tables' address
     - +0.013 ns at 90 MHz (laid out at 90), +0.073 (r115)
     - no cycle to spare (the packer path is at its bound of 7). The bank
       select becomes two stages, one for each gap where two banks turn their
       read data (``select_north``, ``select_south``), in place of a chain of
       four, and the read data buffers are legalized and fixed beside their
       pins before repair.
   * - literal port (``lit_valid``, ``lit_end``, ``lit_end_next`` to the
       intake)
     - -0.819 ns placed before repair, -0.746 (r115)
     - every pin reaches its first register through a select between
       values computed from registers a cycle ahead (intake), no cycle
       added.
   * - cached counts into the canonical code entries (``u_scorer`` to
       ``u_canon.next_code``)
     - -1.095 ns (r115)
     - each entry sized to its length (R13-2), and each step chooses
       between sums of the entry alone, so no count runs into a carry
       chain.
   * - builder, scorer, expander, header to output, control registers,
       accumulator, queue
     - -1.046 to -0.129 ns (r115), none failing when placed at 90 MHz
     - none in the RTL: the 90 MHz layout repairs them, and each has at
       least +0.2 ns at ss when laid out at 90 MHz (release record r119).

The release record r119 gives the same tables after the changes.
