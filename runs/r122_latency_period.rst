r122 The sustained header latency at four clock periods
========================================================

The top-level bench's ``workload`` run gives ``FIGURE header_latency 781``
at 12.5 ns and 778 at 11.111 ns (design review row R14-3), although the core
is synchronous and the limit is counted in ``clk`` cycles. This record
traces the difference. Every run was made on the RTL and bench of release
1.4 (rtl/ and tb/ of commit 535d7b4 equal those of d7f2a01), at 3 threads,
with the outputs in this worktree's build folder.

Cause
-----

The bench draws the literals of all 24 workload blocks at once, in the
cycle in which ``lit_ready`` first rises after the start resets. Verilator
draws every ``$urandom`` of the bench, in every process, from one random
stream (its runtime keeps one generator a thread, and the bench runs on
one thread), and until then the core side draws 6 numbers on each ``clk`` edge
(the idle literal pins and ``out_ready``) and the bus side 5 on each
``hclk`` edge while ``hresetn`` is high (idle bus pins). The start resets
are timed in ns and ``hclk`` stays at 20 ns, so the number of draws before
the blocks are made depends on the core clock period:

.. list-table::
   :header-rows: 1

   * - period (ns)
     - ``clk`` edges before the blocks
     - ``hclk`` edges with ``hresetn`` high
     - draws
   * - 12.5
     - 152
     - 84
     - 1,332
   * - 11.111
     - 155
     - 75
     - 1,305
   * - 12.0
     - 153
     - 81
     - 1,323
   * - 13.0
     - 151
     - 87
     - 1,341

The draws are counted by the trace. The ``clk`` edges are the bench's
``resets released at cycle`` line, the ``hclk`` edges were counted from the
clock's start (3.3 ns, 20 ns a cycle) up to that time, and 6 draws a
``clk`` edge and 5 an ``hclk`` edge give the counted draws at every period.
Each period therefore codes other literals. Of the 24 blocks only the
flat one (block 5), which draws nothing, is the same at 12.5 and 11.111
ns. The header latency of a block depends on its literals and those of
the blocks before it, so the figure moves with the draws and not with the
period (782 at 12.0 ns, 784 at 13.0 ns).

Neither clock crossing nor the reset release adds a cycle. ``rst_n`` rises
at 263.3 ns in every run, 2.168 to 9.800 ns after a ``clk`` rise, and
``lit_ready`` rises 132 cycles later at all four periods. The workload
writes no register, and its 8 bus reads come after the last block has
left, so neither ``MODE`` nor any other register crossing acts on the
measured blocks.

Runs
----

``scripts/trace_period.py 12.5 11.111 12.0 13.0 --replay 12.5`` (13 min
45 s) copies the bench to ``build/trace_period``, adds prints of the ports
at each edge after ``rst_n`` rose, of every random draw and of each block's
literals, and runs the copy's ``workload`` through ``scripts/run_bench.sh``
at each period in three forms: the bench's own stimulus, the bench reseeded
with its seed just before the blocks are made, and the bench reseeded and
advanced by the 1,332 draws of the 12.5 ns run. From its report::

   trace period: stimulus
       period  release ns after clk lit_ready  draws first block header at block cycles
         12.5     263.300     7.050       132   1332    9c790665    781       23  26636
       11.111     263.300     2.168       132   1305    c2e97049    778       23  26650
     11.111 against 12.5 ns: 1 of 24 blocks with the same literals, 20 of 24 header latencies differ
       handshakes: first differ at cycle 1501 after rst_n rose, after 1368 beats and 0 blocks: ...
       ports: first differ at cycle 134 after rst_n rose, after 1 beats and 0 blocks: ...
   trace period: replay_12.5
         11.111     263.300     2.168       132   1305    9c790665    781       23  26653
     11.111 against 12.5 ns: 24 of 24 blocks with the same literals, 0 of 24 header latencies differ
       handshakes: the same at every cycle compared
       ports: the same at every cycle compared

The two runs of the bench as it is first differ in the second beat of the
first block (cycle 134 after ``rst_n`` rose), and their handshakes first
differ at cycle 1501, where the first header word of block 0 is offered at
12.5 ns, 345 cycles after its ending beat, against 347 at 11.111 ns. In the
reseeded and replayed forms every port is the same in every cycle at all
four periods, until the last block has left. The traces then end a few
cycles apart, because the final bus reads take 20 ns each.

.. list-table:: ``FIGURE header_latency`` of the workload, seed 1
   :header-rows: 1

   * - literals
     - 11.111 ns
     - 12.0 ns
     - 12.5 ns
     - 13.0 ns
     - block of the largest
   * - the bench's own draws
     - 778
     - 782
     - 781
     - 784
     - 23 at every period
   * - reseeded before the blocks
     - 775
     - 775
     - 775
     - 775
     - 5, 6, 14, 18, 20 and 22
   * - the 12.5 ns run's draws
     - 781
     - 781
     - 781
     - 781
     - 23

Block 23, the last block, of random literals and coded stored, gives the
largest latency wherever the bench's own draws are used. The other full
blocks from block 4 on lie between 765 and 769 cycles there. The replay at
12.5 ns gives the bench's own block lines, which shows that every draw was
counted.

The simulator of ``make latency-netlist`` gives the same blocks at both
periods. The RTL file list of ``scripts/run_latency.sh`` run through
``tools/simulate.sh henc_tb LIST 1 +test=workload +seed=1 +period_ns=P``,
with its threads held to 3, gives 781 at 12.5 and at 11.111 ns with
identical block lines (blocks that differ from Verilator's).

The script fails on a bench in which one of its places occurs other than
once (seen with ``cycle <= cycle + 1`` changed), on a draw it cannot count
(seen with ``$urandom_range (7)``), on a period that is not a number, on
fewer than two periods, on a replayed period not among them, and on a
failed bench run or a log line it cannot read.

What this leaves
----------------

The specification's limit is not affected. The same literals give the same
cycles at every period, and every block at every period stayed under 1,000
cycles. The two periods of ``make bench`` and of the sign-off's benches run
different literals under one seed, so a figure of one period does not
compare with the other's. The sustained figure spans 775 to 784 cycles over
the six sets of literals seen here (the bench's own draws at four periods,
the reseeded bench and the simulator's), so the single figure of seed 1 is
not a largest over data.

Not run: the other runs of the bench at any period other than 12.5 and
11.111 ns, and any trace of them. ``short`` and ``backpressure`` make their
first blocks in the same way after the same resets, and ``backpressure``
makes more in the middle of the run, so by the same reasoning their figures
at 11.111 ns (among them 930 and 959) come from other blocks than those at
12.5 ns. No netlist was run. The bench is locked, so it still draws its
blocks after resets timed in ns.
