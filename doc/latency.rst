Latencies after the memory release
==================================

The memory release withdrew the 512x32 SRAM of the plan, two of which were
to hold the block buffer. The buffer now runs on four 256x32 macros. Word
``w`` lies in bank ``w mod 4`` at row ``w / 4``, and the banks' read data
meet in an AND-OR select, so a single 32-bit read bus runs to the packer. This page holds the two latencies that the design
kept before the release against what the rebanked design gives. Both are
counted in ``clk`` cycles and defined in the Further-HENC interface
document.

Figures
-------

The RTL figures of release 1.1 come from the RTL run of commit aaf6a77 with
``make bench``, in the testbench run that the last column names. You can
read the short blocks' figure from the bench's block lines with
``scripts/block_latency.py``. The same testbench was run on the RTL of
release 1.0.1 (commit 6e0243c, RTL frozen at 1a564d9) for comparison. The
packer path was measured at commit aaf6a77 with the packer-path unit bench
of ``make units`` (seed 1) and of ``tb/unit/run_stream_units.sh
henc_packer_tb`` with ``SEED`` at 2 and 3. That bench holds the intake,
buffer, sequencer and packer, whose RTL is the same in both releases, and it
gives the figures that release 1.0.1 gave. The sign-off's testbench runs of
release run r100, on the frozen RTL of release 1.1 (commit 136ed18), give
the same 781, 930, 959 and 1,024 cycles as commit aaf6a77.

The netlist figures of release 1.1 come from the final netlist of release
run r100 (``build/henc/7_final.v``, SHA-1 2ddb60645692, layout of commit
e5a0820 on the RTL of commit 136ed18). They were measured with ``make
latency-netlist LATENCY_NETLIST=`` set to that file, at commit e5a0820. That
target runs the same testbench runs on the RTL of the checkout and on the
netlist in the simulator, with the kit's cell and SRAM models, and fails
unless both give the same blocks in the same cycles, so its column holds the
figures of the frozen RTL and of the netlist at once. Its simulator draws
other random blocks from a seed than ``make bench`` does, so its figures
differ a little from those of ``make bench``. The synthesized and placed
netlists of the same run (SHA-1 00d2fc2b00a8 and 4cb0c06e4209) give the same
figures, and so does the final netlist of the release candidate r99.
Release 1.0.1 was measured in the same way on its final netlist (release
run r94).

Release 1.1.1 changed only the clocks of the buffer banks' idle read ports,
and its patched RTL and the final netlist of its layout gave the figures of
release 1.1 again in release run r103 (commit 91c0316).

Release 1.2 clocks each SRAM port only in the cycles that access it
(Further-HENC specification, SRAM port clocks). The same testbench runs on
its RTL (commit 8f8c2fe) give the figures of release 1.1 again. The final
netlist of its release run r106 (``build/henc/7_final.v``, SHA-1
0e0cc42852cf), measured with ``make latency-netlist``, gives the same
blocks in the same cycles as the RTL.

Release 1.2.1 added the ``REVISION`` register in the bus slave by a
metal-only ECO on release 1.2's layout and changed nothing on the coded
path. Its RTL and the final netlist of its release run r110 gave the
figures of release 1.2 again, the same blocks in the same cycles, with
``make latency-netlist``.

Release 1.3 is a new layout of the whole block. Against release 1.2 its RTL
changes only the bus slave, which adds ``REVISION`` with a tie cell for each
patch bit, so nothing on the coded path changes. Its latencies are measured
with ``make latency-netlist`` on its RTL and on the final netlist of its
release run r115 (``build/henc/7_final.v``, SHA-1 1f44712dafb0), which give
the same blocks in the same cycles and the figures of release 1.2 again.

Release 1.4 is one layout in two speed grades, 80 and 90 MHz. Its RTL
changes four units (Further-HENC specification, Release 1.4) and adds no
cycle: the buffer's read select runs in two stages within the same half
cycle, the packer's lookup takes the held half of a word through an OR,
the intake rebuilds its beat count from the registered beat, and the
canonical code unit's entries are sized to their lengths. Its latencies are
measured with ``make latency-netlist`` on its RTL and on the final netlist
of its release run r119 (``build/henc/7_final.v``, SHA-1 d8cc839aaead),
which give the same blocks in the same cycles and the figures of release
1.3 again. The testbench at the grade's 11.111 ns (``designs/henc90.json``,
the sign-off's bench of ``henc90``) gives 778 cycles sustained and the same
930, 959 and 1,024 cycles. The sustained figure moves because the
testbench codes other literals at that period, not because the design
takes other cycles (see The sustained figure and the clock period, below).
The packer-path unit bench
gives 7 cycles at seed 2 and 6 at seeds 1 and 3.

Release 1.4.1 changes the bus slave alone, by a metal-only ECO on release
1.4's layout, so nothing on the coded path changes. ``make
latency-netlist`` runs the patched bench on the patched RTL and on the final
netlist of its release run r124 (``build/henc_eco/7_final.v``, SHA-1
ea99a63a0a5a), which give the same blocks in the same cycles and the
figures of release 1.4 again.

Release 1.5 is a new layout whose RTL changes only the bus slave's register
handshake under the resets, so nothing on the coded path changes. ``make
latency-netlist`` on its RTL and on the final netlist of its release run
r128 (``build/henc/7_final.v``, SHA-1 f4c21d7b9bd2) gives the same blocks
in the same cycles and the figures of release 1.4 again. Release 1.6 changes
the bus slave alone again (Further-HENC specification, Release 1.6), and
``make latency-netlist`` on its RTL and on the final netlist of its release
run r133 (SHA-1 c7135b5dbd5e) gives the same figures.

.. list-table::
   :header-rows: 1

   * - latency
     - limit
     - RTL of commit aaf6a77, ``make bench``
     - RTL of release 1.0.1, ``make bench``
     - release 1.1, RTL and final netlist of r100, ``make latency-netlist``
     - release 1.2, RTL
     - release 1.2, final netlist of the release run, ``make
       latency-netlist``
     - release 1.3, RTL and final netlist of the release run, ``make
       latency-netlist``
     - release 1.4, RTL and final netlist of the release run, ``make
       latency-netlist``
     - release 1.4.1, patched RTL and bench, final netlist of the release
       run, ``make latency-netlist``
     - release 1.5, RTL and final netlist of the release run, ``make
       latency-netlist``
     - release 1.6, RTL and final netlist of the release run, ``make
       latency-netlist``
     - testbench run
   * - last literal to the first header word, sustained full blocks
     - 1,000
     - 781
     - 790
     - 781
     - 781
     - 781
     - 781
     - 781
     - 781
     - 781
     - 781
     - ``workload``, seed 1 (``FIGURE header_latency``)
   * - last literal to the first header word, short blocks behind full ones
     - 1,000
     - 722
     - 727
     - 721
     - 721
     - 721
     - 721
     - 721
     - 721
     - 721
     - 721
     - ``short``, seed 4, largest over its 14 blocks under 2,048 literals,
       read from the bench's block lines by ``scripts/block_latency.py``
   * - last literal to the first header word after an output stall of 200
       cycles, for every block that the limit covers
     - 1,000
     - 930
     - 939
     - 930
     - 930
     - 930
     - 930
     - 930
     - 930
     - 930
     - 930
     - ``backpressure``, seed 3 (``FIGURE stall_200_header_latency``)
   * - the same after a stall of 400 cycles
     - 1,000
     - 959
     - 959
     - 959
     - 959
     - 959
     - 959
     - 959
     - 959
     - 959
     - 959
     - ``backpressure``, seed 3 (``FIGURE stall_400_header_latency``)
   * - buffer read to output word (packer path)
     - 7
     - 7 (one word at seed 2), 6 at seeds 1 and 3
     - 7 (one word at seed 2), 6 at seeds 1 and 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - packer-path unit bench (``FIGURE packer_path_latency``)
   * - largest number of cycles between the first beats of two full blocks
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - ``workload``, seed 1 (``FIGURE block_cycles``)

The header comes sooner on the RTL of commit aaf6a77 because the choice
does. The presort writes a run from the cycle after its last pair, 5 cycles
sooner than the compare network of release 1.0.1, and the merge gives its
first leaf one cycle sooner and holds up the tree less often. A flat block
chooses 755 cycles after its load start, against 762 (engine unit bench,
case ``flat256``). In the ``workload`` run, whose blocks are the same on both
RTLs, every block's header comes 5 to 13 cycles sooner. The
``backpressure`` run draws its literals cycle by cycle, so once the timing
differs the two RTLs see different blocks, and its figures compare
different blocks. After the stall of 400 cycles both give 959, because there
the header waits for the packer and not for the choice.

The limit covers a block whose ending beat was announced and whose previous
header was offered with ``out_ready`` high. After the 400-cycle stall the
first block behind it, whose previous header waited out the stall, reached
1,131 cycles on the RTL of commit aaf6a77 (1,140 on release 1.0.1) in
``make bench``, which the limit does not cover. The block periods then came
back to 1,024 cycles within four blocks.

The netlist runs use the cells' functional models without delays, so they
give cycle counts and no timing. The final netlist of release 1.1 (release
run r100) gives the same figures as the RTL of release 1.1 in every
run: 781 sustained, 721 for short blocks (723 for the full ones among them),
930 and 959 after the stalls, 1,024 cycles a block, and the same blocks in
the same cycles. The final netlists of release 1.0.1 (release run r94,
SHA-1 5581708eebc5) and release 1.0 (r87) matched their RTL in the same
way, with 791, 726 (728), 939 and 959 cycles. The packer path has not been
measured on a netlist. Its bench counts from the buffer's read strobe, which
it reaches only in the RTL of the buffer and packer units, and the netlist
is flat.

The sustained figure and the clock period
-----------------------------------------

The testbench makes the workload's blocks from Verilator's single random
stream after start resets that are timed in ns, while the idle literal,
sink and bus pins draw from the same stream on every ``clk`` and ``hclk``
edge. Before the blocks are made it has drawn 1,332 numbers at 12.5 ns and
1,305 at 11.111 ns, so each period codes other literals under the same
seed. With the same literals the design gives the same cycles at every
period. You can see this with ``scripts/trace_period.py 12.5 11.111 12.0
13.0 --replay 12.5`` (record r122), which runs a traced copy of the bench
through ``scripts/run_bench.sh``. The bench as it is gives 781, 778, 782
and 784 cycles at 12.5, 11.111, 12.0 and 13.0 ns, each time in its last
block (block 23). Reseeded just before its blocks are made it gives 775 at
all four periods, and with the draws of the 12.5 ns run it gives 781 at all
four, with every port the same in every cycle. The reset release and the
bus crossing add no cycle, and ``lit_ready`` rises 132 cycles after
``rst_n`` at each period. The specification's limit of 1,000 cycles from a
block's last literal to the first word of its header is therefore not
affected, and every block stays under it at each period. Note that the two
periods of ``make bench`` run different blocks, so you can compare a figure
only with one of the same period, or replay the draws with the trace
script. The simulator of ``make latency-netlist`` makes the same blocks at
both periods and gives 781 at each.

What changed with the rebanked buffer
-------------------------------------

The plan read a buffer word from one of two 512x32 banks. Its read data left
the SRAM after the falling edge, passed a two-way select and the byte
select, and reached both address ports of the current code table at the
next rising edge. The packer path was read (cycle 0), lookup (1), code
capture (2), code merge (3), accumulator (4) and output word (5).

With four banks the intake still writes one word every second cycle and the
packer still reads one every second cycle, so each bank sees at most one
write and one read every eight cycles, and port 0 serves both. The read data
now pass a four-way AND-OR select in place of the two-way one, within the
same half cycle. The schedule therefore keeps the read in cycle 0 and the
lookup in cycle 1, so no cycle is added to the packer path or to the header
latency.

The cost is in timing, not in cycles. The half-cycle path from a buffer
bank through the select to a code table's address pins is the tightest
macro-to-macro path. It missed setup at the slow corner by 1.061 ns in
sign-off r71, on wires that detoured round the crowded places of the
three-row route, and meets it on the closed route of the turned arrangement
(+0.331 ns at ss in release run r100, +0.352 ns in the release run r94,
where it was the worst path, and +0.275 ns in r87; estimate on the
typical-only SRAM model). A read select in two halves that meet at the
packer (r74) passed the testbench with a packer path of 6 cycles but routed
worse, so the frozen RTL keeps the single chain.

The packer-path bench counts from the cycle in which the bank reads, which
is the plan's cycle 0. Counted from the cycle that drives the chip select,
every figure is one higher. Most words take 5 or 6 cycles. At seed 2, 190
words took 5, 130 took 6 and one word of a skewed block took 7.

Header latency
--------------

The header latency rests on the block pacing at the intake. A block's
ending beat is taken no sooner than 1,024 cycles after the previous one and
64 cycles after the previous block's first header word. The header of a
block starts at the later of its choice, about 870 cycles after its ending
beat, and the last payload word of the block before, so the bound is about
1,024 + 7 - 64 = 967 cycles. Without the second pacing rule the latency
would stay near 1,024 after any output stall, since the packer needs as
long for a full block as the intake.
