r109 Release 1.2.1: the REVISION register on release 1.2's spare cells
=======================================================================

Release 1.2.1 adds ``REVISION`` at 0x00C by a metal-only ECO on the routed
layout of release 1.2 (Further-HENC specification, Release 1.2.1). This
record covers the change's analysis, three mappings of its patch onto the
spare cells and the two whole sign-offs of the changed layout, all made in
the working tree at 8 threads. Every run started from release 1.2's layout
rebuilt by ``make`` from commit 815837d, whose final DEF was release run
r106's byte for byte (SHA-1 b913585cdcd4).

What changes
------------

``make eco-changes`` compares the bus slave's registers in release 1.2's
synthesized netlist and in that of the new RTL, on the same 4,096 biased
random values of the ports and register outputs::

   changed registers: 47 registers under u_control.u_slave. before, 47 after
   changed registers: u_control.u_slave.ahb_hrdata[0]$_DFFE_PP0P_ differs in 6 of 4096 vectors
   ...
   changed registers: u_control.u_slave.state[1]$_DFFE_PP0P_ differs in 13 of 4096 vectors
   changed registers: 34 of 49 registers and outputs differ, 15 are alike on 4096 vectors

The 32 read data registers and state bits 0 and 1 change; the request,
index, write and data registers and the outputs ``ahb_hreadyout`` and
``ahb_hresp`` do not. In release 1.2's netlist the refusal decode ends in
one NAND4 (``u_control._1104_``), an ``ID`` read loads the read data
register through one AND-OR (``u_control._2123_``), and each read data bit
has one ``o22a_1`` (bits that ``ID`` sets) or ``a22o_1`` (the others) at its
register's input. The patch keeps all of these and changes their inputs.
Synthesis had also used the ``ID`` read's zero index bits in the request
index register's bit 0, which a REVISION read no longer has, so that
register's select moves to the existing core-access net. The equivalence
checker finds release 1.2's netlist not equal to the new RTL (exit 1) and the
edited netlist equal to it (exit 0) before any routing.

The bits that ``ID`` sets and ``REVISION`` clears (1, 6, 10, 11, 14, 18,
22, 27 and 30) need a gate each at their register's input, because an
``o22a`` with shared inputs can't give 0 when both its per-bit inputs (the
core's read data and the register's own value) are 1. The slave's cluster
``control1`` holds one set of eleven gates.

Three mappings
--------------

1. Nearest spare by Manhattan distance, with a ``mux2`` on tie outputs for
   patch bits 0 to 7 and an ``inv`` and ``nor2`` for the other cleared bits
   (27 gates). Control1, scorer1 (280 um due north), header1 and
   sequencer1 gave the gates. The router cured the antenna faults of 13
   nets by metal bridges, but three nets kept a fault on met4, the top
   signal layer, where no bridge fits::

      eco: antenna violations after bridging round 3 on 3 nets: eco_hrdata_18 eco_hrdata_3 u_control._1054_
      Partial area ratio: 2980.17   Required ratio: 2848.40 (Side area) (VIOLATED)

   A second route of those nets below met4 ended with 2 to 21 markers in
   the crowded area beside the read data registers, and a limit on the
   nets' layers was not held by the router on every net. The edit now
   counts vertical distance twice (``SPARE_VERTICAL_WEIGHT``), which keeps
   the gates off scorer1.
2. Commit 4e56969: vertical distance counted twice, a ``mux2`` for patch
   bits 0, 1, 2 and 6 (23 gates in control1, header1 and sequencer1). The
   route ended clean (0 markers, 0 antenna faults, 77 nets routed, 53 of
   them again). The first whole sign-off of release 1.2.1 failed::

      FAIL  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 51 pins over; worst spare_header1_nor2_2/B 2.776 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 9 pins over; worst spare_control1_nor2_0/Y 163.5 fF (at most 86.07)
      FAIL  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.49721 ns (at least 0), ahb_haddr[2] to u_control.u_slave.ahb_hrdata[14]$_DFFE_PP0P_/D

   One ``nor2_2`` drove the select to 15 gates in three clusters over
   469 um of wire, and ``nor2_2`` gates drove 400 um back to the registers.
   ``make final-check`` also failed, since the tie that holds a pin of the
   unmapped decode low was not listed as used.
3. Commit dd2ce8c: the select leaves control1 through a buffer, header1
   repeats it for sequencer1, and an inverter in each cluster gives its
   low form; far bits return through a ``mux2`` or an ``inv``, whose drive
   carries 90 to 100 fF; the tie is listed; patch bits 1 and 6 keep their
   ``mux2``. The route ended clean (69 nets routed, 46 of them again). The
   second whole sign-off gave::

      FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 31 pins over; worst spare_sequencer1_nand2_1/A 1.699 ns (at most 0.75), u_control._2139_/X 1.699 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_control._2139_/X 113.7 fF (at most 99.8)
        fail slew/func/tt_025C_1v80: 14 pins over; worst spare_sequencer1_nand2_1/A 0.992 ns (at most 0.75)
      SIGNOFF FAIL henc_eco (not signed off): 29 passed; failed: electrical, record

   The record check fails until a run records the figures of ``henc_eco``.
   Every project check passed on this layout.

.. list-table:: The two sign-offs of release 1.2.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 (r106)
     - mapping 2
     - mapping 3
   * - setup at ss (ns)
     - +0.417
     - -0.497
     - +0.419
   * - hold at ff (ns)
     - +0.110
     - +0.110
     - +0.110
   * - pins over the slew limit at ss, each mode
     - 0
     - 51
     - 31
   * - pins over their load limit at ss, each mode
     - 0
     - 9
     - 1
   * - power on the workload (mW, estimate)
     - 86.99
     - 87.03
     - 87.02
   * - cells added, removed, moved, resized
     -
     - 0
     - 0
   * - nets routed again
     -
     - 53
     - 46 (69 in the sign-off's count)

Cause
-----

Every pin still over the slew limit lies on a wire from a read data bit's
own ``o22a_1`` or ``a22o_1`` to its gate in header1 or sequencer1, 220 to
350 um away, or on the far gate's input or output at that wire's end. At ss
an ``o22a_1`` or ``a22o_1`` meets 0.75 ns on about 49 fF (rise, input slew
0.3 ns, from the kit's Liberty view), and the routed wires carry 80 to
117 fF (about 0.26 fF a micrometre with their pins). A far gate can't be
reached from these drivers within the limit, and no spare stands between.
With the reach that they allow, the edit stops on the patch of mapping 2::

   eco: STOP no free spare within 150 um for 3 mux2, 6 inv, 6 nor2

Within 150 um of the read data registers only control1 stands. The change
needs a gate of its own at seven more bits there: 7 ``mux2``, or 7
``nand2`` and 7 ``inv``. The miss stays in ``signoff/pending`` with these
figures, and release 1.2.1 is not signed off. The floorplan document (Spares
used by release 1.2.1) gives the table of the used spares and what the next
layout release's spare plan should change (design review row R11-4).

What was not run
----------------

Both sign-offs ran the bench with its REVISION tests. The three blocks that
record r108 adds to the ``modes`` run joined the bench while the second
sign-off ran, so that sign-off may have run them on the RTL or on the
netlists only in part; the release run r110 runs them throughout. No
layout was tried with spares other than those of release 1.2, as the change
is metal only.
