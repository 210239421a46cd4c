Further-HENC specification
==========================

Further-HENC is the entropy encoder of the inline compression chip for
industrial solid-state recorders. It takes the literal bytes that the match
stage hands over, two per cycle, codes them in blocks of up to 2 KB with a
canonical Huffman code, and sends the coded blocks as 32-bit words to the
flash-channel framer. Each block is coded in the cheapest of four ways: with a
table already held in an eight-entry table cache, as a patch against the
closest cached table, with a full new table, or stored. The cache is cleared
at every 16 KB flash page so that each page decodes on its own.

The block is one flat level, ``henc``, on sky130hd at an 80 MHz core clock,
with 40,980 standard cells and ten 256x32 SRAMs
(sky130_sram_1kbyte_1rw1r_32x256_8). The ports, the coded stream, the
registers and every rule that can be seen from outside are given in the
Further-HENC interface document. This page describes how the block is built:
its units and memories, the block schedule, the latencies, clocks, resets and
test. The floorplan is derived in the Further-HENC floorplan document.

Data flow
---------

Literals enter on the west edge and leave coded on the east edge. A block
passes these steps:

1. The intake registers each beat, frames the block and combines beats into
   32-bit buffer words of four literals.
2. The block buffer holds the words while the block's code is chosen. The
   histogram counts the low byte of every beat into the block's bank and
   marks every literal in the bank's presence map.
3. After the block's last beat, the engine loads it. It reads the histogram
   bank and the table cache, updates the cache, costs every cached table,
   sorts the leaves and builds the new table, expands the best cached table
   and the new table into the next code table, and chooses the method.
4. The packer reads the buffer words again, looks up two codes a cycle, puts
   the header ahead of the codes and sends 32-bit words through a 32-entry
   output queue.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - SRAMs and ports
   * - intake
     - ``henc_intake``
     - input registers, ``lit_ready``, framing, word assembly, pacing
     -
   * - block buffer
     - ``henc_buffer``
     - 1,024 words in four banks, word address interleaved, AND-OR read select
     - ``buf_bank0`` to ``buf_bank3``, port 0
   * - sequencer
     - ``henc_sequencer``
     - blocks held in the buffer, load start, hand-over to the packer
     -
   * - histogram
     - in ``henc_engine``
     - read-increment-write with forwarding on the word address, presence maps
     - ``hist_bank0``, ``hist_bank1``, read on port 1, write on port 0
   * - table cache
     - in ``henc_engine``
     - eight tables of 4-bit lengths, valid bits, LRU order, length counts
     - ``table_cache``, both ports
   * - scorer
     - in ``henc_engine``
     - cached, patch, full and stored costs, the choice
     -
   * - builder
     - in ``henc_engine``
     - presort and merge, two-queue tree, depth counts, limit, lengths, codes
     - ``build_scratch``, both ports, and the drained histogram bank
   * - expander
     - in ``henc_engine``
     - cached table expansion into the next code table
     - writes ``code_table0`` or ``code_table1`` on port 0
   * - packer
     - ``henc_packer``
     - two lookups a cycle, code merge, bit accumulator, header, output queue
     - reads ``code_table0`` or ``code_table1`` on both ports
   * - control
     - ``henc_control``
     - AHB-Lite slave, register crossing, ``MODE`` and statistics
     -

Every SRAM sits behind the wrapper ``henc_sram``, every clock gate behind
``henc_clock_gate`` and every synchronizer behind ``henc_sync`` or
``henc_reset_sync``.

The block buffer was planned as two 512x32 macros. That shape is withdrawn in
the current memory release, so the buffer is rebanked onto four 256x32 macros.
Word ``w`` lies in bank ``w mod 4`` at row ``w / 4``. The intake writes a word
every second cycle and the packer reads one every second cycle, so each bank
sees at most one write and one read every eight cycles and port 0 serves
both. The read select is an AND-OR at each bank, so a single 32-bit read bus
runs east, and the rebanking adds no cycle to the packer path.

A histogram word holds the counts of two neighbouring symbols (16 bits each),
so the 128 words of the lower half hold a block's counts. Two samples that
fall in the same word back to back are forwarded on the word address and both
halves are merged, which keeps one update a cycle. The upper half of a bank is
free while the block is built. It takes the queue of internal tree nodes, and
then the new lengths packed eight to a word and the change map against each
cached table, which the header reads after the choice.

Block schedule
--------------

Time ``t`` counts core cycles from the load start of a block, which comes a
few cycles after its last beat is taken. The windows are budgets for the worst
case, a flat histogram with all 256 symbols present.

.. list-table::
   :header-rows: 1

   * - step
     - window (t)
     - work
   * - load
     - 0 to 260
     - cache cleared for a page's first block, else the previous block's new
       table written into its entry word by word; histogram bank drained;
       presorted runs written; cached costs, eligibility and length counts
   * - cached expansion
     - 260 to 390
     - best eligible cached table into the upper half of the next code table
   * - tree
     - 260 to 650
     - runs merged one leaf a cycle into the two-queue tree
   * - depths and limit
     - 650 to 720
     - leaf depth counts from the internal nodes, limit to 11 bits
   * - final pass
     - 720 to 860
     - lengths by rank, canonical codes, packed lengths, change maps, patch
       and full costs
   * - choice
     - about 860
     - method chosen, header starts as soon as the previous block is packed
   * - bank clear
     - after the header
     - counts and presence map of the drained bank cleared

The packer needs 1,024 cycles for a full block (two lookups a cycle), and a
full block arrives every 1,024 cycles, so the packer cannot catch up after a
stall. The intake therefore paces the source. The ending beat of a block is
taken only 1,024 cycles after the previous ending beat and 64 cycles after the
first header word of the previous block was offered. In the normal schedule
the first rule binds and the second costs nothing, since the previous header
started about 860 cycles after its own ending beat. After an output stall the
second rule holds the source back until the schedule is restored. The ending
beat is announced one beat ahead by ``lit_end_next`` (or by the beat count),
because ``lit_ready`` comes from a flip-flop and a beat offered in the cycle
after ``lit_end`` would already be taken.

A block's load starts only when the packer has finished the block two ahead,
since the load writes the code table that block was coded with. A block's
first beat is taken only when its histogram bank has been drained and cleared
by the block two ahead, so that counts of different blocks never mix.

Header latency
~~~~~~~~~~~~~~

With ``out_ready`` high the header of block ``m`` starts at the later of its
choice and the last payload word of block ``m - 1``. The choice comes about
870 cycles after the ending beat (a few cycles to the load start, 860 to the
choice and the queue). Block ``m - 1`` is packed 1,024 cycles plus the
pipeline depth after its header started, and the pacing rule puts the ending
beat of block ``m`` at least 64 cycles after that header started. The header
latency is therefore at most about 1,024 + 7 - 64 = 967 cycles, under the
limit of 1,000.

Packer path
~~~~~~~~~~~

A buffer word holds four literals and is read once every two cycles. Its read
data leaves the SRAM after the falling edge, passes the four-way bank select
and the byte select, and reaches both address ports of the current code table
at the next rising edge. A code-table word holds the 11-bit code and 4-bit
length of two symbols, so one 128-word half holds a table, and each code
table holds the new table and the best cached table of its block. The path is
read (cycle 0), lookup (1), code capture (2), code merge (3), accumulator (4)
and output word (5), against a limit of 7. The figure is a pipeline depth,
measured from the read strobe of the buffer word whose code completes an
output word (or whose block-end flush does) to that word's ``out_valid``.

Header words and coded words share the output queue. A header of up to 33
words goes out while the next block's lookups go on, so the coded words wait
behind it in the queue (at most 23 at 22 bits a cycle), which has 32 entries.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - reaches
   * - ``clk``
     - 80 MHz (12.5 ns)
     - 20 MHz (50 ns)
     - every core register and the clock pins of all ten SRAMs
   * - ``hclk``
     - 50 MHz (20 ns)
     - 20 MHz (50 ns)
     - the bus side of ``henc_control``
   * - ``hclk`` and ``clk``
     - asynchronous
     -
     - crossing only through the register handshake and the resets

The SRAM clock pins hang on the ``clk`` tree and are balanced with the
flip-flops, because the buffer and code-table reads are half-cycle paths. The
only crossing is the register access of the bus slave: a toggle request and
acknowledge through two-flop synchronizers, with the address and data held
while the toggle crosses. Each reset is synchronized into the other clock,
and either reset clears both ends of the handshake.

Scan is full and mux-D, with eight chains on ``clk`` and one on ``hclk``. No
chain mixes clocks or ends on a synchronizer's first stage. ``test_mode``
bypasses the reset synchronizers, and ``scan_en`` forces every SRAM chip
select inactive and every clock gate open. Clock gates
(``sky130_fd_sc_hd__sdlclkp``) cover each unit's register groups.

Sizes
-----

The planned size is 40,980 cells, measured by synthesis of the frozen RTL
(commit 1a564d9, run r64). The first estimate was 35,900 cells, of which
the builder took 14,000 at a presort width of 16. ``PRESORT_WIDTH`` is a parameter of the top and the
builder, legal from 8 to 32. The first synthesis gave 53,717 cells. After the
builder was reworked, width 16 gives 41,400 cells, the fewest of any width
(45,448 at 8 and 52,027 at 32), so it is the setting. The builder takes
18,825 of them, because the merge holds the head words of every run in
flip-flops and the presort network registers every compare layer. The
figures are from synthesis at the slow corner (runs r01 and r50).

Each presence map is a module of its own (``henc_presence``), 16 rows of 16
bits with registered row and pair selects, so that its decoders stay in one
place in the layout instead of spreading along the histogram's pins.

RTL freeze
----------

The RTL is frozen at commit 1a564d9. Synthesis gives 40,980 cells, 10,802 of
them registers, and 497,819 um2 of standard cells once every flop is counted
at the area of its scan twin. With the ten macros (1,907,126 um2) at 45%
starting utilization and 1.6:1 that fixes the outline.

.. list-table:: Frozen outline
   :header-rows: 1

   * - quantity
     - value
   * - die width
     - 2,197.88 um
   * - die height
     - 1,370.88 um
   * - die area
     - 3,013,030 um2 (3.013 mm2)
   * - aspect
     - 1.603:1

The outline stays fixed from here on (``frozen_die_um`` in
``flow/floorplan.toml``). A later change to the RTL needs a reason from a
report, a review finding or a failing test, given in its commit.
