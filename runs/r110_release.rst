r110 Release run of release 1.2.1
==================================

Release 1.2.1 is built and handed off, but it is not signed off: the
sign-off gives ``SIGNOFF OPEN``, with the electrical check's slew and load
misses on the REVISION change's long wires in ``signoff/pending`` (record
r109). The release run cloned commit 662b1e8 into an empty folder beside
the lock and ran at 8 threads::

   make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
   make views views-check route-picture eco-picture latency-netlist eco-report eco-changes THREADS=8
   make sram-access

``make signoff`` rebuilt release 1.2 from commit 815837d in 4 minutes, found
its final DEF equal to r106's byte for byte (SHA-1 b913585cdcd4), applied
the ECO in 16 seconds and ran the sign-off (17 minutes) and the project's
checks; the whole run took 30 minutes. The final DEF of release 1.2.1
(SHA-1 b0522e41baa5) is byte for byte that of the second sign-off of
record r109 in the working tree. ``runs/r110_release.txt`` has the
reports' lines::

   base: the rebuilt final DEF is release 1.2's (SHA-1 b913585cdcd4ed5be141ba807d56a848af2ffe80)
   eco: 24 spares used, 1 of them ties, 15 pins moved, 43 nets to route
   eco: route markers 0
   SIGNOFF OPEN henc_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   check: PASS, 0 failed
   equiv: PASS, the netlist is equivalent to the RTL
   spare report: 373 gates and 35 ties left, 23 gates and 1 ties used, in 16 clusters
   rule spacing: PASS, 0 pairs under the rule's spacing
   compare_abstracts: PASS, size, origin, 169 pins and the obstructions on 8 layers equal the reference
   latency: PASS

Every project check passes: the floorplan and scan check, the scan shift
through the nine chains of the final netlist, the four-state reset, the
reset trees, the clock tree (0 clock pins over 135 ps and 0 tree pins over
150 ps at tt), the SRAM pins, the equivalence of the final netlist with the
RTL, the spare report, the clock rule's spacing on the 9 nets that carry
it, the four refusals of the edit and the refusal of the identity check,
and the abstract against release 1.2's. ``make views-check`` reads every
view back and gives the sign-off's slack at each corner. The record check
wrote the figures of ``henc_eco`` to ``runs/signoff.csv``.

The frozen check
----------------

The frozen check compares the final layout with release 1.2's rebuilt final
DEF and passes on all nine of its items: ports, clock trees, placement, base
layers (fill and decap cells included), pins, pin order, outline, and met5
and via4 unchanged. The sign-off counts 0 cells added, 0 removed, 0 moved
and 0 resized, and 69 nets routed again: the 23 new nets, 20 nets that
gained or lost a pin (the spare ties' low nets among them) and 26 nets
whose met1 wires lay over a used spare's output. The router left no marker
and no antenna fault; DRC and LVS pass.

Used spares
-----------

Slack of the worst path through each used gate's output on the sign-off's
extracted wires (``make eco-report``), with the Manhattan distance from its
centre to the farthest pin of its nets. Shift mode times the same paths
with the 50 ns period. The tie ``spare_control1_tie_0`` holds pin ``A1`` of
``u_control._1097_`` low and carries no timed path.

.. list-table::
   :header-rows: 1

   * - gate
     - cluster
     - kind
     - function
     - farthest pin (um)
     - setup at ss, func (ns)
     - setup at ss, shift (ns)
     - hold at ff (ns)
   * - ``spare_control1_a21oi_0``
     - control1
     - a21oi_2
     - read only, index 3 added, low
     - 366
     - 0.758
     - 19.758
     - 0.787
   * - ``spare_control1_inv_1``
     - control1
     - inv_2
     - read only, index 3 added
     - 109
     - 0.758
     - 19.758
     - 0.787
   * - ``spare_control1_nand2_0``
     - control1
     - nand2_2
     - neither ID nor REVISION
     - 120
     - 0.758
     - 19.758
     - 0.573
   * - ``spare_control1_nand2_1``
     - control1
     - nand2_2
     - transfer taken, not at index 0
     - 126
     - 0.758
     - 19.758
     - 0.709
   * - ``spare_control1_nor2_0``
     - control1
     - nor2_2
     - REVISION read
     - 120
     - 0.758
     - 19.758
     - 0.573
   * - ``spare_control1_buf_0``
     - control1
     - buf_2
     - REVISION read, to header1
     - 313
     - 0.758
     - 19.758
     - 0.935
   * - ``spare_header1_inv_2``
     - header1
     - inv_2
     - REVISION read, low, in header1
     - 295
     - 1.657
     - 20.657
     - 0.935
   * - ``spare_header1_buf_1``
     - header1
     - buf_2
     - REVISION read, to sequencer1
     - 294
     - 0.758
     - 19.758
     - 1.045
   * - ``spare_sequencer1_inv_1``
     - sequencer1
     - inv_2
     - REVISION read, low, in sequencer1
     - 137
     - 1.248
     - 20.248
     - 1.045
   * - ``spare_control1_mux2_0``
     - control1
     - mux2_2
     - REVISION bit 1, patch field
     - 113
     - 2.685
     - 17.083
     - 0.521
   * - ``spare_sequencer1_mux2_0``
     - sequencer1
     - mux2_2
     - REVISION bit 6, patch field
     - 330
     - 0.758
     - 15.977
     - 0.965
   * - ``spare_control1_inv_0``
     - control1
     - inv_2
     - REVISION bit 10, ID data inverted
     - 63
     - 3.096
     - 17.562
     - 0.550
   * - ``spare_control1_nor2_1``
     - control1
     - nor2_2
     - REVISION bit 10, cleared
     - 81
     - 3.096
     - 17.562
     - 0.550
   * - ``spare_header1_mux2_0``
     - header1
     - mux2_2
     - REVISION bit 11, cleared
     - 331
     - 1.319
     - 16.027
     - 0.954
   * - ``spare_header1_mux2_1``
     - header1
     - mux2_2
     - REVISION bit 27, cleared
     - 351
     - 1.203
     - 15.723
     - 0.990
   * - ``spare_header1_nand2_3``
     - header1
     - nand2_2
     - REVISION bit 22, cleared, low
     - 317
     - 1.657
     - 16.312
     - 0.822
   * - ``spare_header1_inv_3``
     - header1
     - inv_2
     - REVISION bit 22, cleared
     - 326
     - 1.657
     - 16.312
     - 0.822
   * - ``spare_header1_nand2_0``
     - header1
     - nand2_2
     - REVISION bit 30, cleared, low
     - 320
     - 1.707
     - 16.349
     - 0.821
   * - ``spare_header1_inv_0``
     - header1
     - inv_2
     - REVISION bit 30, cleared
     - 329
     - 1.707
     - 16.349
     - 0.821
   * - ``spare_sequencer1_nand2_1``
     - sequencer1
     - nand2_2
     - REVISION bit 14, cleared, low
     - 344
     - 1.248
     - 16.001
     - 0.884
   * - ``spare_sequencer1_inv_0``
     - sequencer1
     - inv_2
     - REVISION bit 14, cleared
     - 350
     - 1.248
     - 16.001
     - 0.884
   * - ``spare_header1_nand2_1``
     - header1
     - nand2_2
     - REVISION bit 18, cleared, low
     - 314
     - 1.697
     - 16.162
     - 0.821
   * - ``spare_header1_inv_1``
     - header1
     - inv_2
     - REVISION bit 18, cleared
     - 324
     - 1.697
     - 16.162
     - 0.821
   * - ``spare_control1_tie_0``
     - control1
     - conb_1
     - low constant at u_control._1097_/A1
     - 119
     - none
     - none
     - none

Changed paths
-------------

.. list-table:: The bus slave's changed paths, worst slack (ns)
   :header-rows: 1

   * - paths
     - setup at ss, func
     - hold at ff, func
     - setup at ss, shift
     - hold at ff, shift
   * - ``ahb_haddr``, ``ahb_hsize``, ``ahb_htrans`` to the read data registers
     - +0.758
     - +0.573
     - +19.758
     - +0.573
   * - the same to the state registers
     - +2.768
     - +0.430
     - +21.768
     - +0.430
   * - state registers to ``ahb_hreadyout`` and ``ahb_hresp``
     - +7.589
     - +0.468
     - +26.589
     - +0.468
   * - read data registers to ``ahb_hrdata``
     - +8.505
     - +0.404
     - +27.505
     - +0.404

The worst REVISION path ends at read data bit 6, through the mux2 in
sequencer1, and the next four at bits 27, 14, 11 and 22, all through far
spares. They are the five worst setup paths of ``hclk`` in the functional
mode.

.. list-table:: Five worst paths of each clock and check, endpoints and slack (ns)
   :header-rows: 1

   * - mode, check
     - ``clk``
     - ``hclk``
   * - func, setup at ss
     - build_scratch ``addr1[6]`` +0.418, ``addr1[5]`` +0.461, code_table0
       ``addr1[0]`` +0.492, build_scratch ``addr1[7]`` +0.549, ``addr1[4]``
       +0.557
     - read data bits 6 +0.758, 27 +1.203, 14 +1.248, 11 +1.319, 22 +1.657
   * - func, hold at ff
     - sequencer ``job_method_q[0][1]`` +0.099, intake ``end_q`` +0.110,
       header ``map_hold`` +0.110, +0.114, +0.120
     - ``u_core_state.q`` +0.187, bus reset ``stage2`` +0.202, acknowledge
       synchronizer +0.206, ``ack_seen`` +0.211, ``req_wdata[0]`` +0.212
   * - shift, setup at ss
     - output skid registers +24.915, ``scan_out[2]`` +25.095, +25.279,
       +25.328, +25.329
     - read data bits 6 +19.758, 27 +20.203, 14 +20.248, 11 +20.319, 22
       +20.657
   * - shift, hold at ff
     - as in the functional mode
     - as in the functional mode

The reset paths (recovery +7.245 ns at ss, removal +0.243 ns at ff) and the
counters' multicycle paths (+5.285 ns) form groups of their own. The
report's timer session gives the hold of ``clk`` 11 ps below the
sign-off's +0.110 ns; the sign-off's figure is the one judged.

Power by group
--------------

.. list-table:: Power on the workload, sign-off's power check (mW, estimates)
   :header-rows: 1

   * - group
     - release 1.2 (r106)
     - release 1.2.1 (r110)
   * - SRAMs
     - 49.35
     - 49.35
   * - clock tree
     - 19.26
     - 19.27
   * - flip-flops
     - 10.79
     - 10.79
   * - other logic
     - 7.59
     - 7.61
   * - total
     - 86.99
     - 87.02

The bench
---------

The bench's diff against release 1.2 adds tests and changes only the cases
that expected ERROR at 0x00C (``git diff 815837d -- tb/``: 255 lines added,
16 removed, in ``tb/henc_tb.sv`` and ``tb/unit/henc_control_tb.sv``):

* REVISION read at reset, beside ID and MODE, with another slave's wait
  states, in a core reset before and after the bus side sees it, behind a
  refused MODE transfer and at the edges after ``rst_n`` rises: each a
  zero-wait OKAY of 0x00010201 (``bus`` and ``core_reset`` runs, control
  unit bench).
* REVISION written (four values), read as a byte and a halfword and at
  0x00D to 0x00F: each the two-cycle ERROR, with REVISION and MODE
  unchanged after the writes.
* 0x00C replaced by 0x040 in the list of unmapped addresses and by 0x0FC in
  the two transfers of the ``bus`` run that expected ERROR there; the
  control unit bench's unmapped loop starts at 0x030.
* Every refused transfer must now take exactly the two-cycle ERROR, one
  wait state, where an ERROR of any length passed before.
* Three blocks for the seed-2 mutants in the ``modes`` run (record r108).

On release 1.2's slave the ``bus`` run fails with 32 errors and
``core_reset`` with 60, such as ``read 00c size 2 trans 2: expected
zero-wait OKAY 00010201, seen resp 1 data 48454e43 after 1 waits``; the
other ten runs pass. On release 1.2.1 the twelve runs pass on the RTL and,
in the sign-off's gate-level check, on the synthesized and the final
netlists. The latency runs on the final netlist give the blocks of the RTL
in the same cycles: 781, 721, 930 and 959 cycles, and 1,024 a block.

What was not run
----------------

The record check is not applicable in a recording run. A second whole
sign-off of the same layout in the release clone, with the recorded figures
and without ``--record`` (run r111, 17 minutes), gives::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN henc_eco (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

The packer-path latency is measured on the RTL alone.
