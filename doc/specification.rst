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

The block is one flat level, ``henc``, on sky130hd at an 80 MHz core clock
(90 MHz in the faster speed grade of release 1.4),
with a planned 36,397 standard cells and ten 256x32 SRAMs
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

The builder sorts the leaves in runs of ``PRESORT_WIDTH`` symbols, which
gives 16 runs of 16 in the hard block. The presort takes the drained
histogram two symbols a cycle and places each pair into an ordered list of
its run in the cycle the pair arrives. Both keys are compared with every entry
at once, and the entries behind them move on by one or two places. A symbol
without weight sorts behind the leaves of its run. In the cycle after a run's
last pair, the list is held in one register, from which the run writer puts
the run into ``build_scratch`` at one word of two entries a cycle while the
next run is gathered.

The merge reads the runs back on port 1 of ``build_scratch`` and passes the
smallest head through a tree of two-way merge nodes, one leaf a cycle. Each
run keeps two words in flip-flops, each word behind a clock gate of its own,
and asks for its next word while it holds two entries or fewer, counting the
words already requested. While a run is empty, its head is taken straight
from the registered read data, so a run that is drained every cycle does not
hold up the merge.

SRAM port clocks
~~~~~~~~~~~~~~~~

From release 1.2 on, each SRAM port is clocked only in the cycles that
access it. The wrapper ``henc_sram`` passes the clock of each used port
through a separate clock gate. The gate's enable is the port's select as
it reaches the macro, which is the unit's chip select with ``scan_en`` low.
A gated clock therefore rises at the edges where the macro samples an
asserted select and stays low in the other cycles.

.. list-table:: Clocks of the SRAM ports
   :header-rows: 1

   * - port
     - gate
     - enable
     - macro pins
   * - port 0
     - ``u_gate0``
     - ``p0_cs`` and not ``scan_en``
     - ``clk0`` gated, ``csb0`` low when enabled
   * - port 1, ``READ_PORT`` 1
     - ``g_read.u_gate1``
     - ``p1_cs`` and not ``scan_en``
     - ``clk1`` gated, ``csb1`` low when enabled
   * - port 1, ``READ_PORT`` 0
     - none
     -
     - ``clk1`` held low, ``csb1`` held high

The parameter ``READ_PORT`` of the wrapper is 1 by default. The block
buffer sets it to 0 on its four banks, which read and write on port 0
alone. Their port 1 then has no gate, its clock is held low and its select
inactive, as in release 1.1.1.

The macro works with a gated clock as it does with a free-running one. As
the kit's model describes it, the macro samples its select, write enable,
mask, address and data at the rising edge of the port clock, and reads or
writes at the falling edge only when the sampled select was asserted. The
gated clock rises and falls with ``clk`` in every selected cycle, so every
access is sampled and carried out at the same edges as before. An edge
with the select inactive does nothing but make the read data unknown
shortly after it. Without edges the read data hold the last word read (or
stay unknown after a write on port 0). The only change that a unit can see
is that the read data keep their word in the cycles without an access,
where they used to be unknown.

That change is harmless because no unit takes read data except in the
cycle after its access. A read whose select is asserted in cycle t returns
its word after the falling edge of cycle t + 1. Each unit either uses the
word in cycle t + 1, or registers it at the edge that ends cycle t + 1 and
uses the register only under a valid flag that follows the read by two
cycles. The registers that take read data from the histogram, the scratch
and the cache load on each edge, so in the other cycles they take a held
word that nothing uses. The table names, for each unit, the register or
signal that takes the read data and the one that qualifies it.

.. list-table:: Read data and their qualifiers
   :header-rows: 1

   * - unit
     - SRAM and port
     - read data taken by
     - used only under
   * - block buffer and packer lookup
     - ``buf_bank0`` to ``buf_bank3``, port 0
     - bank select ``read_select`` (the registered bank hit), then the
       code-table addresses, ``held_bytes`` and ``look_symbol0/1`` in the
       lookup, in cycle t + 1
     - ``drive_valid`` without ``drive_second``
   * - packer code lookup
     - ``code_table0`` and ``code_table1``, both ports
     - ``code0``, ``length0``, ``code1`` and ``length1``, in cycle t + 1
     - ``look_valid`` without ``look_stored``, the idle table masked by
       ``look_pick``, port 1 only with ``look_enable1``
   * - histogram increment
     - ``hist_bank0`` and ``hist_bank1``, port 1
     - ``add_data``
     - ``add_valid``, unless a pending write of the same word is forwarded
   * - engine load and final passes, tree and header
     - drained histogram bank, port 1
     - ``build_rdata`` and ``header_rdata``
     - ``data_valid`` in the load and final passes, ``fetch2_valid`` in the
       tree, ``tag2_valid`` in the header
   * - builder
     - ``build_scratch``, port 1
     - ``read_data``
     - ``data_valid`` in the load, cache update (first symbol of each word)
       and final passes, ``return2_valid`` (the run's push) in the merge
   * - table cache
     - ``table_cache``, both ports
     - ``rdata0`` and ``rdata1``
     - ``data_valid`` in the load, cache update and final passes, and the
       expander's ``data_valid``

Checks bound into these units hold each qualifier to its read in the
testbench. In a cycle in which a qualifier is asserted, the port's select
must have been asserted one cycle earlier (buffer and code tables) or two
cycles earlier (the registered paths). On the RTL of release 1.2
the twelve runs of the testbench take read data 1,102,323 times under
these qualifiers, none of them without its read. Takes within two cycles
of ``scan_en`` high are not judged, because ``scan_en`` blocks the selects
by design. In the testbench that happens only in the random-start run,
before its resets (68 takes).

In scan shift the SRAM port gates stay shut, unlike the gates of the
register groups. ``scan_en`` blocks every select, so no enable is
asserted, and the gates' test enables are tied low because the macros are
on no scan chain and need no clock while the chains shift.

Block schedule
--------------

Time ``t`` counts core cycles from the load start of a block, which comes a
few cycles after its last beat is taken. The windows are budgets, planned for
a flat histogram with all 256 symbols present.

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

On a flat block the RTL of commit aaf6a77 ends each step of the table below
well before its window closes. The load ends when the last run is written,
11 cycles after the last histogram read, and the merge gives its first leaf
22 cycles after the tree starts, once every run has a head. The step ends
come from the engine unit bench at width 16 on case ``flat256``, and you can
print them with the bench's phase trace (``+phases``). The bench's latest
choice over all its cases is t = 767, for a block of 2,048 random literals
over all 256 symbols, whose tree takes a few cycles longer than a flat one.

.. list-table:: Step ends on a flat block, RTL of commit aaf6a77
   :header-rows: 1

   * - step
     - last cycle (t)
   * - load
     - 142
   * - tree
     - 559
   * - depths and limit
     - 612
   * - final pass
     - 744
   * - choice
     - 755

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

Header words and coded words leave through the same output register, but only
the coded words pass the output queue, which has 32 entries. While a header of
up to 41 words goes out the queue is not read, and the block's lookups go on
behind it at up to 22 bits a cycle. A patch header does not go out at a word a
cycle: the header unit reads one word of the histogram bank a cycle, and a
patch header takes up to 48 reads (8 map words, each read again before its
four groups of lengths, and 32 groups), so the coded words can wait 47 cycles
with ``out_ready`` high, in which the lookups would make more than 32 words.
The packer therefore reads the block buffer only while the queue holds at most
20 words. When it stops, the reads still on the path (at most four, one every
second cycle, at most 154 bits), the bits in the accumulators (at most 53) and
the room left there for the header's last bits (at most 31) make at most 7
full words, and the short last words of at most two blocks two more. The queue
therefore holds at most 29 words, whatever the header's length and however
long ``out_ready`` stays low.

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
     - every core register and 16 SRAM clock pins: both ports of six SRAMs
       and port 0 of the four buffer banks
   * - ``hclk``
     - 50 MHz (20 ns)
     - 20 MHz (50 ns)
     - the bus side of ``henc_control``
   * - ``hclk`` and ``clk``
     - asynchronous
     -
     - crossing only through the register handshake and the resets

The SRAM clock pins hang on the ``clk`` tree and are balanced with the
flip-flops, because the buffer and code-table reads are half-cycle paths.
The buffer banks read and write on port 0 alone, and from release 1.1.1 on
their ``clk1`` pins are held low (Release 1.1.1 below). The
only crossing is the register access of the bus slave: a toggle request and
acknowledge through two-flop synchronizers, with the address and data held
while the toggle crosses. The core reset clears the core end of the
handshake in step with ``clk`` and the bus side's request toggle in step
with ``hclk``. The bus reset clears only the bus slave's transfer state and
read data, its level holds off the slave's address decode and write launch,
and the handshake keeps its state through it (Resets of the register
handshake below).

Scan is full and mux-D, with eight chains on ``clk`` and one on ``hclk``. No
chain mixes clocks or ends on a synchronizer's first stage. ``test_mode``
bypasses the reset synchronizers, and ``scan_en`` forces every SRAM chip
select inactive and every clock gate of the registers open (the SRAM port
gates stay shut, see SRAM port clocks). Clock gates
(``sky130_fd_sc_hd__sdlclkp``) cover each unit's register groups.

Resets of the register handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An asynchronously asserted reset clears no flip-flop whose output can
reach the enable or the data of a register that the same reset leaves as it
is and whose value counts after the reset, unless the reset's own level
closes that path first. One path is kept by design and named below.

.. list-table::
   :header-rows: 1

   * - register
     - bus reset (``hresetn``)
     - core reset (``rst_n``)
   * - slave's transfer state and read data (``ahb_hrdata``)
     - cleared asynchronously, so ``ahb_hreadyout`` is high from the fall
     - no effect
   * - request toggle (``req``)
     - kept, launch held off by the reset level
     - cleared in step with ``hclk`` while ``core_up`` is low
   * - request fields (``req_index``, ``req_write``)
     - follow every address phase while no request is open, held while one
       is open
     - the same
   * - write data (``req_wdata``)
     - loads in every cycle without an open request, held while one is open
     - the same
   * - acknowledge stages (``u_ack_sync``, ``ack_seen``) and ``u_core_state``
     - no reset, follow the core
     - no reset, follow the core
   * - core end (``u_req_sync``, ``ack``)
     - not reached
     - cleared in step with ``clk`` by ``u_core_hold``
   * - ``MODE``, counters
     - not reached
     - cleared asynchronously

The bus reset reaches nothing in ``clk``. A request launched before the
bus reset is finished by the core once and answered while the reset lasts,
since the minimum reset length covers the round trip, so the handshake is
idle when the slave leaves reset.

The synchronized bus reset gates the slave's address decode and its write
launch, each in a gate of its own (``u_start_gate`` and ``u_launch_gate``,
wrapper ``henc_reset_gate``). From the fall of the reset no address phase
is taken, also one that the master still drives after the fall, no request
is launched and no field of an open request changes. These gates must see
the fall no later than the transfer state's clear, which alone would open
the decode to an address phase that is still on the bus. The layout
therefore hangs them on the root buffer of the bus reset tree, ahead of
every flip-flop that the tree clears, and ``make reset-trees`` checks at
ss and ff on the routed layout, with the SDC's derates, that the fall's
latest arrival at the two gates is no later than its earliest arrival at a
reset pin of that tree.

The request fields do not take the decode. They follow every address phase
while no request is open and hold through a write's first data cycle
(``write_held``) and while a request is open, so a request always carries
the fields of its own address phase, also when the reset falls at the edge
that takes it. Two flops take the reset level as data through the gates:
the request toggle, at a read's or a write's launch edge, and
``write_held``, at a write's address phase. Each decides alone. The toggle
launches the transfer whole or not at all, and ``write_held`` can only hold
the fields one cycle longer while no request is open.

A write is launched at the ``hclk`` edge that ends the first cycle of its
data phase, and its data is taken at that edge. A bus reset that falls
before that edge drops the write, and one that falls after it leaves the
write to take effect while the reset lasts. When the fall meets that edge,
the request toggle alone decides, so the write goes out whole or not at
all.

The core end of the handshake is cleared in step with ``clk`` by a plain
two-flop synchronizer of ``rst_n`` (``u_core_hold``), released at the same
edge as the core reset synchronizer and bypassed by ``test_mode``. The held
read data has no reset, and no pulse of the access enable can reach it as
``rst_n`` falls, so a read that the core answered before the fall can still
end OKAY with its value. The core can answer a request in the two ``clk``
cycles before that clear, with the values that the reset has set. That
acknowledge reaches the bus side at least one ``hclk`` edge after
``core_up`` has fallen, and a waiting transfer then gets ERROR, which wins
over the acknowledge in the slave's state machine.

The path kept by design is the core reset's clear of ``MODE`` and the
counters, which are the data of the held read data. That register loads
only in a cycle of access, and an access taken as the core reset falls
answers after the bus side has seen the reset, so its transfer gets ERROR
and the value is never read.

The control unit bench checks that a core reset clears the core end before
the bus side's clear can reach it. Three benches of their own drop
``hresetn`` alone near a clock edge and read the counters and ``MODE``
after the reset (``make units``). One drops it 500, 30, 20 and 10 ps
before a ``clk`` edge after a ``CLEAR`` write, with the acknowledge flop's
reset made to arrive 40 ps late where it has one. One drops it 50 ps
before each ``hclk`` edge of a ``MODE`` write while the master still drives
a ``CLEAR`` or a read behind it, and checks that the request toggle does
not move while the reset is asserted. One drops it 100 to 5 ps before the
edge that takes a core read behind a ``CLEAR`` write or behind a ``MODE``
write and an ``ID`` read, on a copy of the slave whose request toggle sees
the decode 80 ps late. The testbench's ``bus_reset`` run ends with four
rows of the held address phase case at the ports of the block.

Release 1.1 also gates registers that hold their value through an enable and
were clocked in every cycle. The tree's step registers run from the start to
the last step, each merge run's counters only on that run's reads, pushes
and leaves, the presort's run writer only while it writes, and each row of a
presence map only when a sample or the clear reaches it. Each register keeps
its enable, so it takes the values of the ungated clock in every cycle. On
the workload these gates take the power from 110.7 to 104.4 mW (record r98,
estimates).

Sizes
-----

The planned size of release 1.2 is 36,802 standard cells, 9,229 of them
registers, measured by synthesis at the slow corner of its RTL (macros not
counted, Release 1.2). Release 1.1 was planned at 36,397 standard cells,
measured by synthesis of its frozen RTL with the flow of its release (record
r99). Synthesis
keeps the presort apart from the rest of the builder, so that placement can
spread the presort's cells. The builder then takes 14,345 standard cells,
3,274 of them in the presort, which is 248 fewer than the same RTL gave without the
presort kept apart (36,824 cells in all, record r98).

The first estimate was 35,900 cells, of which the builder took 14,000 at a
presort width of 16. The first synthesis gave 53,717 cells (run r01).
Release 1.0 was planned at 40,980 cells, measured on its frozen RTL (commit
1a564d9, run r64). Its builder took 18,933 of them, because the presort
registered every compare layer of an odd-even merge network and the merge
held three head words of every run in flip-flops. Record r79 gives that
figure and showed that sorting each run as its pairs arrive and keeping two
head words a run cut the builder by about a quarter, with the same words in
``build_scratch`` and the same leaf rate. Release 1.1 takes that change.
With the flow of commit aaf6a77, the RTL of release 1.0.1 (commit 6e0243c)
synthesizes to 41,503 cells, 10,807 of them registers, with 19,003 in the
builder.

``PRESORT_WIDTH`` is a parameter of the top and the builder, legal from 8 to
32, and stays at 16. On the network of release 1.0, width 16 gave the fewest
cells of any width (run r50). With the new presort, synthesis of commit
aaf6a77 at other widths gives the cells below, so width 24 is now 327 cells
(0.9%) smaller. The layouts, the merge proof and the mutant draws so far were
all run at width 16.

.. list-table:: Cells by presort width, synthesis of commit aaf6a77
   :header-rows: 1

   * - width
     - cells
     - registers
     - builder cells
   * - 8
     - 42,940
     - 11,090
     - 20,431
   * - 12
     - 39,437
     - 9,899
     - 17,015
   * - 16
     - 36,290
     - 9,232
     - 14,451
   * - 20
     - 36,397
     - 9,010
     - 14,279
   * - 24
     - 35,963
     - 8,877
     - 13,904
   * - 32
     - 36,585
     - 8,718
     - 14,148

Each presence map is a module of its own (``henc_presence``), 16 rows of 16
bits with registered row and pair selects, so that its decoders stay in one
place in the layout instead of spreading along the histogram's pins.

RTL freeze
----------

The RTL of release 1.1 is frozen at commit 136ed18. It keeps the outline of
release 1.0, whose RTL was frozen at commit 1a564d9. That RTL gave 40,980
cells, 10,802 of them registers, and 497,819 um2 of standard cells once every
flop is counted at the area of its scan twin. With the ten macros
(1,907,126 um2) at 45% starting utilization and 1.6:1 that fixed the outline.
The netlist of release 1.1 has 439,109 um2 of scan cells, which starts at
39.7% of the area clear of macros in the same die (release run r100).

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
report, a review finding or a failing test, given in its commit. Release
1.1 changes the presort and the merge (commit aaf6a77, records r79 and r96),
gates the clocks of registers that held their value (record r98) and resets
the tree's node write flag (design review row R8-6) inside this outline.

Release 1.1.1
-------------

Release 1.1.1 stopped the clock of the buffer banks' read ports, which take
no access. The SRAM's Liberty view charges 9.59 pJ on each edge of
``clk1`` whether ``csb1`` is high or low, about 1.5 mW a pin at 80 MHz
(design review row R9-1). The change was an ECO on the routed database of
release 1.1: a patch to a copy of the RTL gave the SRAM wrapper the
parameter ``READ_PORT``, and a metal-only edit tied each bank's ``clk1``
and the two clock buffers that had fed it to the free low output of the
tie cell that holds ``csb1`` high. On the workload the power fell from
104.6 to 98.3 mW (estimates on the SRAM's typical-only model, release
records r102 and r103). The patch, the ECO's scripts and its sign-off
configuration stay in the release commit 91c0316.

Release 1.2
-----------

Release 1.2 clocks every SRAM port only in the cycles that access it (SRAM
port clocks). Sixteen port clocks took an edge in every cycle although only
37% of those edges accessed the macro on the workload (158,302 of 426,176
port-cycles), and the Liberty view charges each edge alike (design review
row R10-3). The ``READ_PORT`` parameter of release 1.1.1 is now part of the
RTL, so the buffer banks' read ports have neither gate nor clock. Nothing
changes at the ports: the latencies, the registers, the bus and the stream
formats are those of release 1.1.1.

Release 1.2 is a new layout of the whole block. It keeps the outline, the
pins and their order, the macro columns and the supply grid of release
1.1.1, so that the abstract that the chip top holds does not change (the
floorplan document gives the checks). It adds spare cells for a later
metal-only change and plans the core reset tree with one depth on both
halves (design review rows R9-3 and R9-4).

Synthesis of the RTL of release 1.2 gives 36,802 standard cells, 9,229 of
them registers (macros not counted, release record r106). That is 405 more
than release 1.1. Sixteen are the port gates, and the rest comes from
synthesis taking other choices in units whose RTL did not change (the
builder alone takes 241 more). The planned size of release 1.2 is this
figure, and the layout adds 432 spare cells to it (floorplan document,
Spare cells).

Release 1.2.1
-------------

Release 1.2.1 adds the read-only register ``REVISION`` at address 0x00C,
which reads ``{8'h00, major, minor, patch}``, 0x00010201 in this release
(Further-HENC interface document, Registers). Before it, every release read
the same ``ID``, so software could not tell them apart. ``REVISION`` lies in
the bus clock domain and answers like ``ID``: with no wait state, also while
the core is in reset, and with the two-cycle ERROR on a write or on a
transfer that is not an aligned word. Only ``henc_ahb_slave`` changes. The
patch field counts the metal-only releases.

The change is made the way a taped-out block is changed. The RTL changes,
and the layout of release 1.2 changes in metal alone by wiring its spare
cells. Synthesis of the new RTL gives 36,795 cells, but that netlist is not
laid out. It serves as the reference of the equivalence checks, and the
layout keeps release 1.2's cells. Compared register by register with
release 1.2's netlist, the new RTL changes the next state of the 32 read data
registers and of state bits 0 and 1 of the slave, and nothing else. The
patch (``eco/revision.tcl``) keeps release 1.2's decode, moves 15 of its
pins, holds one pin low on a spare tie and adds 23 spare gates:

* Index 3 leaves the unmapped decode and joins the read-only and bus-domain
  decodes (one ``a21oi``, one ``inv`` and one ``nand2``). One input of the
  unmapped decode is held low by the spare tie.
* A REVISION read loads ``ID`` into the read data register as an ``ID``
  read does (one ``nand2`` and one ``nor2`` make the select), and the nine
  bits that ``ID`` sets and ``REVISION`` does not are cleared bit by bit.
* Bits 1 and 6 are cleared by a ``mux2`` whose other input is a spare tie's
  low output. Bits 11 and 27 take a ``mux2`` too, bit 10 an ``inv`` and a
  ``nor2``, and bits 14, 18, 22 and 30 a ``nand2`` and an ``inv``.
* Two ``buf`` and two ``inv`` carry the select to the two far clusters.

A later metal-only release can change bit 1 or bit 6 of the patch field by
moving its mux's input to the high output of the same tie cell, with no
spare gate, which reaches the patch values 0x01, 0x03, 0x41 and 0x43. The
other patch bits, and the major and minor fields, take the bits of ``ID``
and need spare gates to change.

The slave's own spare cluster holds the decode, the select and two of the
nine cleared bits. The gates of the other seven stand 220 to 350 um away,
and the wires to them break the slew limit at the slow corner, so release
1.2.1 is not signed off (record r109, and the floorplan document, Spares
used by release 1.2.1).


Release 1.3
-----------

Release 1.3 is a new layout of the whole block that carries ``REVISION``
and answers the two findings that metal alone could not reach: the spare
plan and the cost of the clock tree (design review rows R12-1 and R12-2,
R11-1). The outline, the pins and their order, the supply grid, the ten
SRAMs, ``PRESORT_WIDTH`` of 16 and the latencies are those of release 1.2,
and the abstract equals release 1.2's.

``REVISION`` reads 0x00010300 (major 1, minor 3, patch 0) and answers as in
release 1.2.1. Each of the eight patch bits comes from a tie cell of its
own, ``u_control.u_slave.g_patch[N].u_tie`` (``sky130_fd_sc_hd__conb_1``),
which feeds bit N of the read data register's input from its low output.
Synthesis, the floorplan's tie repair and the layout's repair keep the
eight cells and their nets, and the placement stage puts each beside the
read data register of its bit. A later metal-only release sets any patch
value by moving a bit's connection from the low output of its tie to the
high output of the same cell, with no spare gate. The major and minor
fields stay constants of the RTL.

Synthesis of the RTL of release 1.3 gives 37,535 standard cells, 9,265 of
them registers, in the sign-off's count that gives release 1.2 its 36,802.
That is 733 more than release 1.2. Thirty-six registers of
``u_canon.next_code`` that release 1.2's synthesis removed are kept this
time, and the logic behind them with them, although the unit's RTL did not
change. Synthesis had removed them as unused, not as constant: the bits of
an entry at and above its length reach no field, and only a bounded proof
shows it, whose outcome moved with unrelated edits (release 1.4 sizes the
entries in the RTL).

The layout carries spare cells where a metal-only change is likely (the
floorplan document, Spare cells): a cluster of four sets and two ``buf_8``
at the bus slave's read data registers, three ``mux2`` in every set, one
flop and one ``buf_8`` in every cluster, and a cluster within reach of
every register that drives an output port. The clock tree packs the
registers of each clock gate into fewer copies and steps 450 um between its
cells with a ``clkbuf_16`` trunk (the floorplan document, Clocks, and
record r114).

Release 1.4
-----------

Release 1.4 is one layout of the whole block sold in two speed grades: the
80 MHz product and a 90 MHz grade (11.111 ns). Both grades sign off the same
GDS, each against its own constraints and limits, and every cycle figure of
the product holds in both: 1,024 cycles a block, at most 1,000 cycles from
a block's last literal to its header and at most 7 cycles on the packer
path. The outline, the pins and their order, the supply grid, the ten SRAMs,
``PRESORT_WIDTH`` of 16 and the ``REVISION`` patch ties are those of release
1.3, and the abstract equals release 1.2's. ``REVISION`` reads 0x00010400.

The literal port keeps the match stage's 8.1 ns each way in the faster
grade, because the match stage's unregistered select and late sampling of
``lit_ready`` are the same logic in both, so the block's side of that port
is 3.0 ns at 90 MHz. The framer's ports keep 5.0 ns and the bus 9.0 ns each
way, ``hclk`` stays at 50 MHz and scan shift at 20 MHz. The grade's
constraints are written from the product's by the period alone, the
literal port's fixed budget aside (``scripts/grade_constraints.py``).

Four changes of the RTL take the design to 90 MHz, none of them adding a
cycle:

- The block buffer selects its read word in two stages, one for each gap
  where two banks turn their read data (``select_north`` for ``buf_bank1``
  and ``buf_bank0``, then ``select_south`` for ``buf_bank2`` and
  ``buf_bank3``), in place of a chain of one stage a bank. The word leaves
  the bank after the falling edge and must reach the code tables' address
  by the next rising edge.
- The packer's lookup joins the held upper half of a word to the buffer's
  read bus through an OR, where it took a select before. No bank is read in
  the cycle before a word's second slot, so the bus is zero in that slot. A
  check bound into the units on every run of ``make sram-reads`` counts the
  second slots and fails on a bus that is not zero in one.
- The intake keeps the literal pins off its beat counter, end timer and
  bank guard. The beat count is rebuilt each cycle from the registered
  beat, and the end timer and the bank guard load from it one cycle later,
  with the cycle in between blocked by the same rules as before. The port
  behaves the same in every cycle, and ``lit_ready`` still comes straight
  from a flip-flop.
- Each ``next_code`` entry of the canonical code unit holds exactly as many
  bits as its length (66 in all), the increments of a step are sums of the
  entry alone that the late length compare only selects, and the walk at a
  table's start takes each count into its entry when it starts. The
  expander keeps only the count bits that the walk reads. A check bound
  into the unit on every run of ``make bench`` and of the engine's unit
  bench keeps a full-width copy of each entry and fails on a code that
  needs a dropped bit, or on a count that moves during the walk.

Synthesis of the RTL of release 1.4 gives 36,271 standard cells in the
sign-off's count, 9,164 of them registers, against 37,535 and 9,265 for
release 1.3. Synthesis maps against the product's constraints, and the
layout is built and repaired against the grade's (Further-HENC floorplan
document, Building and checking). The layout carries five spare sets and
three ``buf_8`` at the bus slave's read data registers (design review row
R13-4).

Release 1.4.1
-------------

Release 1.4.1 adds the read-only register ``STATUS`` at address 0x030
(Further-HENC interface document, Registers). Its bit 0, ``CORE_RESET``,
reads 1 while the bus slave sees the core in reset, and bits 31:1 read 0.
Before it, software could tell that the core was in reset only from the
ERROR of a core register transfer. ``REVISION`` reads 0x00010401. Nothing
else changes: the other registers, the bus timing, the latencies and the
coded stream are those of release 1.4, in both speed grades.

``STATUS`` lies in the bus clock domain and answers like ``ID`` and
``REVISION``: with no wait state, also while the core is in reset, and with
the two-cycle ERROR on a write or on a transfer that is not an aligned word.
Addresses 0x034 to 0xFFF still hold no register. Bit 0 is ``core_up`` of
the bus slave inverted, the output of the two-stage synchronizer that
already carries the core reset into ``hclk`` and refuses core register
transfers. A ``STATUS`` read of 1 therefore comes exactly in the address
phases in which a core register transfer is refused at once for the core
reset, and the release makes no new clock-domain crossing.

Only ``henc_ahb_slave`` changes. Index 12 joins the mapped, read-only and
bus-domain decodes, and a ``STATUS`` read loads the read data register in
place of ``ID`` or ``REVISION``. Patch bit 0 of ``REVISION`` moves from the
low to the high output of its own tie cell (Release 1.3), and the other
seven patch bits keep their low outputs.

The change is made as a metal-only ECO on the routed layout of release 1.4,
which keeps its cells, their places, the clock trees, the pins and the
outline. The RTL of release 1.4 stays as it is, and the changes to the slave
and to the benches are patches that the build applies to a copy of the RTL
and the benches (``make eco-source``). Synthesis of the patched RTL is the
reference of the equivalence checks and is not laid out. The testbench
reads ``STATUS`` in a core reset, across its release alternating with core
register transfers, after ``hresetn`` alone, with ``test_mode`` high and
back to back with the other registers, and checks its refusals (``make
eco-bench``). The control unit bench does the same (``make eco-units``).

The ECO maps the change onto nine spare gates of ``bus1`` at the read data
registers and moves the patch tie of bit 0, with no cell added, removed,
moved or resized (Further-HENC floorplan document, Spares used by release
1.4.1). Release run r124 signs the ECO layout off in both speed grades,
``henc_eco`` at 80 MHz and ``henc90_eco`` at 90 MHz, each with its grade's
limits and a frozen check against the rebuilt release 1.4. Its scripts,
patches and configurations stay in ``eco/`` and ``signoff/``, and the
Makefile of commit 83ee020 runs them.

Release 1.5
-----------

Release 1.5 is a new layout of the whole block from RTL that holds
``STATUS`` and gives the register handshake the resets described in Resets
of the register handshake, but for the bus reset's hold on the decode and
the write launch, which release 1.6 adds. The bus reset no longer reaches
``clk``, and the core end of the handshake is cleared in step with
``clk``. ``REVISION`` reads 0x00010500. The register map, the bus timing,
the minimum reset lengths, the first transfer after each reset, the
latencies and the coded stream are those of release 1.4.1, in both speed
grades.

Release 1.6
-----------

Release 1.6 is a new layout of the whole block from RTL that keeps the bus
slave from taking, launching or changing a transfer from the fall of the
bus reset (Resets of the register handshake). ``REVISION`` reads
0x00010600. The RTL changes in two places:

* The synchronized bus reset gates the slave's address decode and its write
  launch in two instances of ``henc_reset_gate``, an AND of the reset level
  and the path's enable, which the bus reset tree feeds from its root.
* The request fields follow every address phase while no request is open
  and hold through a write's first data cycle (``write_held``), in place of
  loading on the decode of a core register transfer.

Synthesis keeps the hierarchy of ``henc_reset_gate`` and of the reset
synchronizers, so that each gate stays one cell of its own and each
synchronizer's test mode select is the one cell whose output leaves it,
where the layout roots the reset tree.

The register map, the bus timing, the wait states, the minimum reset
lengths, the first transfer after each reset, the latencies and the coded
stream are those of release 1.5, in both speed grades.
