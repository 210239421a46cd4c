r100 Release run of release 1.1
================================

Release 1.1 is signed off. The release run cloned commit e5a0820 into an
empty folder beside the lock, rebuilt every stage at 8 threads and ran the
sign-off and the project's checks, then the hand-off views::

   make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
   make views views-check THREADS=8

The RTL is the frozen RTL of release 1.1 (commit 136ed18). The layout keeps
the die, the macro arrangement and the flow of release 1.0.1, with the gap
mouths of record r96, the presort's padding of record r99, the legalized
SRAM clock buffers and the relayed reset wires of record r99.

::

   SIGNOFF PASS henc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check: PASS, 0 failed
   SCAN SHIFT PASS
   RESET FOUR-STATE PASS
   clock slew: 0 clock pins over 135 ps at tt
   sram inputs slow: 482 pins, worst 0.150 ns at u_engine.u_cache.table_cache.u_macro/addr1[1], 0 over 0.30 ns
   sram read pins slow: 408 pins, worst 9.24 fF at u_buffer.buf_bank2.u_macro/dout0[5], 0 over 24.8 fF
   signoff exit 0
   views exit 0

The record check is not applicable in a run that records, and it wrote the
new figures to ``runs/signoff.csv``, which is committed after the release
commit. The mutant check's survivors are 9, 10, 24 and 105, the changes of
design review row R8-1.

.. list-table:: Release 1.0.1 (r94, commit 65a6730) against release 1.1 (r100, commit e5a0820)
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
   * - synthesized standard cells (target of 1.1: at most 36,500)
     - 41,493
     - 36,397
   * - registers (target: at most 9,300)
     - 10,807
     - 9,229
   * - clock gates in synthesis, in the final netlist
     - 185, 1,305
     - 208, 1,504
   * - cell area
     - 620,982 um2
     - 552,077 um2
   * - routed wire length
     - 2.603 m
     - 2.601 m
   * - global route after placement: overflow, wire, worst setup
     - 760 tracks, 3.53 m, -0.21 ns
     - 1,060 tracks, 3.45 m, +0.34 ns
   * - setup at ss, tt, ff (estimates on SRAM paths)
     - +0.352, +2.37, +2.99 ns
     - +0.227, +2.19, +2.87 ns
   * - hold at ff, tt, ss
     - +0.108, +0.220, +0.505 ns
     - +0.100, +0.209, +0.518 ns
   * - clock-pin slew at tt (margin 135 ps), port skew at ss
     - 106.3 ps, 0.109 ns
     - 118.7 ps, 0.107 ns
   * - worst read pin load, worst SRAM input slew at ss
     - 9.1 fF, 0.18 ns
     - 9.2 fF, 0.15 ns
   * - core reset tree: depth, spread at ss
     - 6, 0.597 ns
     - 7 to 9, 1.903 ns
   * - power on the workload (target: at least 5% lower, estimate)
     - 111.7 mW
     - 104.6 mW (6.3% lower)
   * - clock tree, flip-flops, other logic, SRAMs
     - 17.4, 15.8, 7.5, 70.9 mW
     - 15.0, 10.9, 7.8, 70.9 mW
   * - static IR drop (estimate, ideal straps)
     - 0.027%
     - 0.021%
   * - header latency, workload on the RTL
     - 790 cycles
     - 781 cycles
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 100%, 99.6%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The global route figures come from ``make groute`` at 8 threads on each
release's placed design (the release flow itself goes from placement to the
clock tree), for release 1.0.1 on a rebuild of its commit. Power, the clock
tree and the SRAM figures rest on the SRAM's typical-only Liberty and are
estimates.

Every target of release 1.1 is met, and so is every margin of release
1.0.1. Three figures moved the wrong way and stay within their margins:

- Setup at ss fell from +0.352 to +0.227 ns. The worst path now runs
  between registers, from merge node 1's ``head_entry[10]`` to the tree's
  ``queued[6]``, through the leaf choice. The half-cycle read from the
  buffer banks to the packer's lookup, the worst path of release 1.0.1,
  keeps +0.331 ns (estimate).
- The global route after placement overflows by 1,060 tracks against 760,
  most of it deep in gap 1-2 of the south row, where the buffer banks' pin
  cells now stand up to the mouth. The detailed route ends with no markers.
- The core reset tree's relays lengthen the east half's branches, so its
  arrivals spread over 1.903 ns at ss against 0.597 ns. Recovery keeps
  +6.91 ns at ss and removal +0.214 ns at ff.

Not run in the release run: the merge proof (``make merge-proof``, outside
CI, passed on the merge of the frozen RTL before the release), the latency runs
on the final netlist (latency page) and the CI checks (run on a clean clone
of the same code).
