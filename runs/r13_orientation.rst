r13 Heavier macro sides towards the centre
==========================================

In r12 the middle and south rows alternated their orientation like the
buffer banks, so ``code_table1`` (column 4, MY) had its port 0 address pins on
the die's east margin, and ``build_scratch`` and ``table_cache`` turned their
address sides away from the south centre where the builder and the cache
logic sit. r13 keeps the plan's alternation for the north row and turns every
heavier side of the middle and south rows towards the centre of the die:
``hist_bank0`` and ``hist_bank1`` MY, ``code_table0`` and ``code_table1`` R0,
``build_scratch`` MY and ``table_cache`` R0. A gap now gets a soft blockage
only where light sides alone face it, which leaves gaps 1-2 and 3-4 of the
north row. Same RTL (commit 31cd64e) and channel widths as r12.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - placed WNS, TNS, hold (ns)
     - +0.31, 0, +0.26
     - +0.20, 0, +0.26
   * - routed WNS, TNS (ns)
     - -0.95, -17.77
     - -0.98, -12.98
   * - overflow
     - 56,011 (62.6%)
     - 52,211 (60.2%)
   * - worst cut of channel A, B, S (signals)
     - 231, 209, 58
     - 197, 199, 61
   * - signals through gap 3-4 of the middle row
     - 240
     - 357

Overflow fell by 7% and the channels carry fewer signals, while gap 3-4,
which both ``code_table0``'s port 1 side and ``code_table1``'s port 0 side
now face, doubled. The packer path from ``buf_bank0`` to ``code_table1``
stayed the worst at -0.98 ns: moving the address pins 480 um west shortened
it less than the detour round the congested gap added. The orientation was
kept for its lower overflow and total negative slack.

The floorplan check passed on r13, ``make equiv`` proved its placed netlist
equal to the RTL with ``scan_en`` at 0, and ``make early`` gave the same five
passes as on r12 (SIGNOFF PARTIAL).

The overflow counts depend on the room that the global route reserves for
pin access on met1: the flow reserves half of met1, as detailed routing of
sky130hd needs, where the platform's own setting reserves a fifth. Routed
again with a fifth on the placed design of r13, the overflow was 34,684
(53.7% of the resource in use, met1 49%, met3 71%), so the shortfall in the
channels stands with either setting.
