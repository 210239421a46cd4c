r79 Builder with less wiring (working copy, not merged)
======================================================

The account of r76 put three quarters of the wire in the builder's box on
the builder itself, and the builder took 18,933 cells against the plan's
14,000: its presort network registered each of its ten compare layers, and
the merge held three head words of every run in flip-flops, each slot behind
a clock gate of its own. This run tried an RTL change after the freeze that
cuts that wiring while keeping the block's behaviour at the ports, on a
working copy of the frozen RTL.

Registering fewer compare layers could not meet the clock: two layers a
stage already missed by 2.54 ns before repair at ss, so a third would not
fit. The presort instead sorts each run as its pairs arrive, placing both
keys into an ordered list in one cycle, and hands a finished run to one
holding register for the existing writer. The words written to
``build_scratch`` are the same as before: a comparison bench against the
frozen presort at widths 8 to 32 (300 random blocks each) found no
difference, and failed on a deliberately broken copy. The merge keeps two
head words a run in place of three and shows an empty run's head straight
from the registered read data, so it still gives one leaf a cycle.

.. list-table:: Frozen RTL against the working copy, three-row floorplan of r76
   :header-rows: 1

   * - figure
     - frozen RTL 1a564d9
     - working copy
   * - cells (registers)
     - 40,980 (10,802)
     - 35,884 (9,229)
   * - builder cells (flip-flops, clock gates)
     - 18,933 (5,265, 123)
     - 14,257 (3,696, 96)
   * - presort, merge without nodes, merge nodes, tree (cells)
     - 6,811, 5,049, 2,434, 4,137
     - 3,239, 4,313, 2,331, 4,129
   * - global route overflow, placed design (tracks)
     - 18,095
     - 12,646
   * - wire length at global route
     - 3.86 m
     - 3.46 m
   * - worst setup slack on global routes
     - -0.57 ns
     - -0.05 ns
   * - header latency, workload (cycles)
     - 790
     - 781

Both copies pass the testbench (12 runs), the unit benches, the model tests
and ``signoff run --only design,bench``; the placed netlist of the working
copy is equal to its RTL. Coverage, mutants, gate-level simulation and a
detailed route were not run on it.

The change cuts the builder's wire and the global route's overflow by about
a third, but leaves the builder's own box as crowded as before (the region
shrinks with the cells), and on the three-row floorplan the route would
still not close. The macro arrangement of r80 closes the route with the
frozen RTL, so this RTL change, which would reopen the freeze, coverage and
the mutant draw, is not merged. The change is kept as
``runs/r79_builder_wiring.patch`` (``git apply`` on the frozen RTL), the next
step if the builder's area or power has to come down.

A possible fault was noticed while reading the engine: a sampled count is
kept in 11 bits, so a count of 2,048 would read as 0. It was checked and is
not a fault: the histogram takes one sample a beat (the low byte), so a
block of at most 1,024 beats gives at most 1,024 samples of one symbol, as
in the reference model's ``block_weights``.
