Latencies after the memory release
==================================

The memory release withdrew the 512x32 SRAM that the plan used, two to a
block buffer. The buffer now runs on four 256x32 macros, with the word address
interleaved over the banks and an AND-OR read select at each bank. The two
latencies that held before the release are measured again on the rebanked
design. Both are counted in ``clk`` cycles and defined in the Further-HENC
interface document.

.. list-table::
   :header-rows: 1

   * - latency
     - before the release (limit)
     - measured
     - run
   * - last literal to the first header word, sustained full blocks
     - 1,000
     - 790
     - top-level bench ``workload``, sign-off bench figure
       ``bench_header_latency``
   * - last literal to the first header word, a short block after a full one
     - 1,000
     - at most 727
     - top-level bench ``short``, seed 4
   * - last literal to the first header word, after an output stall in a
       run of full blocks, for every block whose previous header was
       offered with ``out_ready`` high
     - 1,000
     - 939 after a 200-cycle stall, 959 after a 400-cycle stall
     - top-level bench ``backpressure``, seed 3
   * - buffer read to output word (packer path)
     - 7
     - 5 to 7 (7 once, on a two-word flush)
     - packer-path unit bench, seeds 1, 2 and 3
   * - cycles between the first beats of consecutive blocks
     - 1,024
     - 1,024
     - top-level bench ``workload``, figure ``bench_block_cycles``

The rebanking adds no cycle to the packer path. The buffer read data still
leaves the SRAM after the falling edge and reaches the code-table address pins
at the next rising edge, now through a four-way AND-OR select in place of a
two-way one. The packer-path bench counts from the cycle in which the bank
reads (the plan's cycle 0). Counted from the cycle that drives the chip
select, every figure is one higher.

The header latency rests on the block pacing at the intake. A block's ending
beat is taken no sooner than 1,024 cycles after the previous one and 64
cycles after the previous block's first header word. Without the second rule
the latency would stay near 1,024 after any output stall, since the packer
needs as long for a full block as the intake. The first block after a
400-cycle stall, whose previous header waited behind the stall, reached
1,140, and the block periods then came back to 1,024 within four blocks.

These are cycle counts from RTL simulation. That the paths close at 80 MHz is
shown by the timing figures in the README, which rest on the SRAM's
typical-only Liberty view and are therefore estimates on every SRAM path.
