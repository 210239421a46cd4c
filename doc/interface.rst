Further-HENC interface
======================

Further-HENC codes the literal bytes of the match stage in blocks with a
canonical Huffman code and sends each coded block to the flash-channel framer
as 32-bit words. This page gives everything that can be seen at the ports and
registers: the handshakes, the coded stream bit by bit, the rules that choose
how a block is coded, the registers, the resets and the two latencies. A
testbench can be written from this page alone.

Ports
-----

All core ports are timed on the rising edge of ``clk`` and all bus ports on
the rising edge of ``hclk``. The two clocks are asynchronous. The block has
one parameter, ``PRESORT_WIDTH`` (8 to 32), which sets the length of the runs
that the builder's presort sorts. The hard block is built with 16, the value
that every figure on this page was measured with.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz, or 90 MHz in the faster speed grade
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - bus clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - bus reset, active low, asynchronous assertion
   * - ``lit_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``lit_data``
     - in
     - 16
     - ``clk``
     - two literals, the first in bits 7:0
   * - ``lit_half``
     - in
     - 1
     - ``clk``
     - only bits 7:0 carry a literal (legal only with ``lit_end``)
   * - ``lit_end``
     - in
     - 1
     - ``clk``
     - last beat of a block
   * - ``lit_end_next``
     - in
     - 1
     - ``clk``
     - the next beat carries ``lit_end``
   * - ``lit_page``
     - in
     - 1
     - ``clk``
     - the block that this beat opens starts a flash page
   * - ``lit_ready``
     - out
     - 1
     - ``clk``
     - a beat offered in this cycle is taken (driven by a flip-flop)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a word is offered
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - coded word
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last word of a block
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the framer takes the word offered in this cycle
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type (only bit 1 is decoded, so NONSEQ and SEQ are alike)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data (only bits 2:0 are stored)
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave ends the transfer
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``hclk``
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``hclk``
     - chain outputs

``scan_en`` and ``test_mode`` are held low in functional operation. The
chains are stitched in the layout, after global placement. In the RTL and
in the synthesized netlist ``scan_out`` is tied to 0 and ``scan_in`` is not
read, so only the placed and later netlists shift.

Literal input
-------------

A beat is taken in every cycle in which ``lit_valid`` and ``lit_ready`` are
both high. The bytes of a beat are literals in the order ``lit_data[7:0]``,
then ``lit_data[15:8]``. With ``lit_half`` only ``lit_data[7:0]`` is a
literal, and ``lit_half`` is legal only together with ``lit_end``. On a beat
without ``lit_end`` it is ignored and both bytes are literals.

A block ends with the beat that carries ``lit_end``, or with its 1,024th
beat, whichever comes first. A block therefore holds 1 to 2,048 literals.
``lit_page`` is read on the first beat of each block and ignored on the other
beats. The first block after ``rst_n`` opens a page whatever ``lit_page``
says.

``lit_end_next`` is read on every beat taken. The source raises it on the
beat before a beat with ``lit_end`` (also when that beat opens and ends a
one-beat block). It lets ``lit_ready`` fall before an ending beat that would
come too early, because ``lit_ready`` comes from a flip-flop and cannot react
to ``lit_end`` in the same cycle. A source that does not raise it still gets
every block coded correctly, but the header latency bound below then does
not hold for that block. The first block after ``rst_n`` needs no
announcement, since no block is ahead of it. A beat announced by
``lit_end_next`` that then comes without ``lit_end`` is taken as usual. The
announcement has then only held ``lit_ready`` low until an ending beat
would have been allowed.

``lit_ready`` is low during ``rst_n`` and until the histogram memories have
been cleared after it (at most 300 cycles after ``rst_n`` rises). Afterwards
``lit_ready`` falls only:

* when the block buffer cannot take two more beats,
* before the ending beat of a block (announced by ``lit_end_next`` or by the
  beat count), until 1,024 cycles have passed since the previous ending beat
  was taken and 64 cycles have passed since the first header word of the
  previous block was offered on ``out_valid``,
* before the first beat of a block, while the histogram bank that the block
  will use still holds the block two ahead of it. That bank is freed, and
  ``lit_ready`` can rise for it, at most 130 cycles after the cycle in which
  the last word that holds header bits of the block two ahead was taken, so
  an output stall also holds back the first beat of a new block,
* before the first beat of a block, until 5 cycles have passed since the
  first beat of the block before it was taken.

In sustained operation with full blocks and ``out_ready`` high, a block is
taken every 1,024 cycles.

Compressed output
-----------------

A word is passed in every cycle in which ``out_valid`` and ``out_ready`` are
both high. While ``out_valid`` is high and ``out_ready`` low, ``out_valid``,
``out_data`` and ``out_last`` hold. ``out_valid`` is low during ``rst_n``.
``out_last`` marks the last word of each block. Blocks leave in the order in
which they arrived, and every block that was taken leaves.

Coded stream
------------

Each block is a bit string that starts at a word boundary. Bit ``i`` of the
block's string is bit ``i mod 32`` of the block's word ``i / 32``. The last
word is filled with zeros above the last bit. A field of ``w`` bits with value
``v`` that starts at bit ``p`` puts bit ``k`` of ``v`` at bit ``p + k``. A code
is sent with its most significant bit first.

Block header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - method
     - 0 stored, 1 cached, 2 patch, 3 full
   * - 2
     - page
     - 1 when the block opens a page
   * - 13:3
     - count
     - number of literals minus one
   * - 16:14
     - entry
     - cached: the cache entry used; patch: the base entry; absent otherwise
   * - 17 to 272
     - change map
     - patch only: bit ``17 + s`` is 1 when symbol ``s`` has a new length
   * - next
     - new lengths
     - patch only: a 4-bit length for each changed symbol, in symbol order
   * - 14 to 1037
     - lengths
     - full only: the 4-bit length of symbol ``s`` at bit ``14 + 4s``

The literals follow the header straight away. A stored block sends each
literal as an 8-bit field. The other methods send the code of each literal.
A full header takes 1,038 bits (33 words). A patch header with ``c``
changed symbols takes ``273 + 4c`` bits, up to 1,297 bits (41 words) when
``MODE`` does not allow full coding. While it does, the costs below choose a
patch only with ``c`` up to 191 (33 words).

Code lengths and canonical codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table gives each symbol 0 to 255 a length from 0 to 11, where 0 means that
the symbol has no code. The codes are canonical: symbols are ordered by length
and then by symbol value, the first code of length 1 is 0, and with
``count[l]`` symbols of length ``l``::

   next[1] = 0
   next[l] = (next[l-1] + count[l-1]) * 2      for l = 2 to 11

Each symbol in symbol order gets ``next[len]`` and increments it. A table with
one symbol gives it length 1 and code 0.

Sampling and weights
~~~~~~~~~~~~~~~~~~~~

For each block the encoder keeps ``samples[s]``, the number of beats whose byte
``lit_data[7:0]`` is ``s`` (every beat counts, a ``lit_half`` beat too), and
``seen[s]``, which is 1 for every symbol that occurs as a literal anywhere in
the block. From these:

* the build weight ``b[s]`` is ``samples[s]`` when that is nonzero, else
  ``seen[s]``,
* the cost weight ``e[s]`` is ``2 * samples[s]`` when ``samples[s]`` is nonzero,
  else ``seen[s]``.

Building the new table
~~~~~~~~~~~~~~~~~~~~~~

The builder makes a new table from ``b`` as follows. It must be followed bit
for bit.

1. The leaves are the ``m`` symbols with ``b[s] > 0``, sorted by ``b``
   ascending and, for equal ``b``, by symbol ascending. The position in this
   order is the symbol's rank, 0 to ``m - 1``.
2. With ``m = 1`` the only leaf gets length 1 and steps 3 to 5 are skipped.
3. Two queues hold the nodes: L, the leaves in rank order, and I, the
   internal nodes in the order in which they are made, first empty. ``m - 1``
   times, two nodes are taken, each from the head of L when I is empty or
   when L is not empty and the weight at the head of L is at most the weight
   at the head of I, and otherwise from the head of I. A new internal node
   with the sum of their weights joins the tail of I. The last node made is
   the root.
4. ``depth[d]`` counts the leaves at depth ``d`` of that tree (the root's
   children are at depth 1). With at most 1,280 in total weight, no depth
   exceeds 14.
5. Depths over 11 are removed, working on the counts alone::

      for i = 14 down to 12:
          while depth[i] > 0:
              j = i - 2
              while depth[j] == 0:
                  j = j - 1
              depth[i]   = depth[i] - 2
              depth[i-1] = depth[i-1] + 1
              depth[j+1] = depth[j+1] + 2
              depth[j]   = depth[j] - 1

6. Lengths go by rank: the ``depth[11]`` leaves of lowest rank get length 11,
   the next ``depth[10]`` get 10, and so on down to length 1. Symbols that
   are not leaves get length 0.

Table cache
~~~~~~~~~~~

The encoder and every decoder keep the same cache of eight entries, 0 to 7.
Each entry is valid or not and holds one table. An order of use ranks the
entries from least to most recently used. The cache changes only at these
points, in stream order:

* Before a block whose page bit is 1 is coded, every entry becomes invalid.
* After a block is coded with the cached method, its entry becomes the most
  recently used.
* After a block is coded with the patch or full method, its new table is
  written into the lowest-numbered invalid entry, or when all are valid into
  the least recently used one. That entry becomes valid and the most recently
  used.
* A stored block changes nothing.

Choosing the method
~~~~~~~~~~~~~~~~~~~

Each block is costed in bits against the cache as it stands when that block
is coded, with ``n`` literals and the new table ``N``:

* stored: ``14 + 8 * n``
* cached, for each entry ``k`` that is eligible: ``17 + sum(e[s] * T_k[s])``.
  An entry is eligible when it is valid and gives a nonzero length to every
  symbol with ``seen[s] = 1``.
* patch: ``17 + 256 + 4 * c + sum(e[s] * N[s])``, where the base is the valid
  entry with the fewest symbols ``c`` whose length differs from ``N``, the
  lowest-numbered one on a tie. There is no patch while no entry is valid.
* full: ``14 + 1024 + sum(e[s] * N[s])``.

The costs are estimates, because the sample counts are doubled. The block is
coded with the method of lowest estimated cost that the mode register allows,
which can come out a few bits longer than stored on a block whose symbols
occur mostly in the high byte.
Among cached entries of equal cost the lowest-numbered wins. Between methods
of equal cost the first in the order cached, patch, full, stored wins. Stored
is always allowed.

Registers
---------

The slave answers ``ahb_haddr[11:0]`` as below. Every register is 32 bits
wide and is reached only by word transfers (``ahb_hsize`` of 2, address bits
1:0 zero). ``ID``, ``REVISION`` and ``STATUS`` lie in the bus clock domain.
The other registers lie in the core domain and are reached through a clock
crossing, so such a transfer gets wait states until the core has answered.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - read
     - 0x48454E43
     - identifies the block
   * - 0x004
     - ``MODE``
     - read, write
     - 0x7
     - bit 0 allows cached, bit 1 patch, bit 2 full coding; the other bits
       are ignored on a write and read 0
   * - 0x008
     - ``CLEAR``
     - read, write
     - 0
     - writing bit 0 as 1 clears every statistics counter, writing it as 0
       does nothing; reads as 0
   * - 0x00C
     - ``REVISION``
     - read
     - 0x00010600
     - release of the block: bits 23:16 major, 15:8 minor, 7:0 patch, bits
       31:24 read 0 (release 1.6, in both speed grades; a metal-only
       release changes the patch field)
   * - 0x010
     - ``BLOCKS``
     - read
     - 0
     - blocks whose last word has been sent
   * - 0x014
     - ``LITERALS``
     - read
     - 0
     - literals taken (two for a beat, one for a ``lit_half`` beat that ends
       a block)
   * - 0x018
     - ``WORDS``
     - read
     - 0
     - words sent
   * - 0x01C
     - ``PAGES``
     - read
     - 0
     - blocks that opened a page, counted at their choice
   * - 0x020
     - ``STORED``
     - read
     - 0
     - blocks chosen as stored
   * - 0x024
     - ``CACHED``
     - read
     - 0
     - blocks chosen as cached
   * - 0x028
     - ``PATCHED``
     - read
     - 0
     - blocks chosen as patch
   * - 0x02C
     - ``FULL``
     - read
     - 0
     - blocks chosen as full
   * - 0x030
     - ``STATUS``
     - read
     - 1 during ``rst_n``
     - bit 0 (``CORE_RESET``) is 1 while the bus slave sees the core in
       reset; bits 31:1 read 0 (from release 1.4.1)

Addresses 0x034 to 0xFFF hold no register. ``MODE`` and the
counters are reset by ``rst_n`` alone, and ``hresetn`` leaves them as they
are.

``CORE_RESET`` is the bus slave's own copy of the core reset, taken through
two ``hclk`` stages, and it is the same signal that refuses core register
transfers. A ``STATUS`` read therefore returns 1 exactly when a core register
transfer with the same address phase would be refused at once, with the
two-cycle ERROR, for the core reset. You can poll it before you reach the core
registers. The bit shows the core reset as it stood at the ``hclk`` rising
edge one cycle before the address phase starts. The core reset here is the one
that the core logic sees: it is asserted with ``rst_n`` and released at the
second ``clk`` rising edge after ``rst_n`` rises, or with ``rst_n`` itself
when ``test_mode`` is high. Resets gives the cycles.

The bus side and the core can reach the same register at once. The outcome
is then as follows:

* A ``MODE`` write reaches the core at some cycle between the start and the
  end of its transfer. A choice made in that window may use the old or the
  new value, and every choice made after the transfer ends uses the new
  one. A choice already made is never changed.
* A counter takes in an event at the ports (a beat taken, a word sent)
  within 3 ``clk`` cycles of it. ``PAGES``, ``STORED``, ``CACHED``,
  ``PATCHED`` and ``FULL`` take in a block after its ending beat is taken
  and before its first header word is offered. A read returns the count as
  it stood at some ``clk`` cycle between the start and the end of the
  transfer.
* A ``CLEAR`` write sets every counter to 0 at some ``clk`` cycle between
  the start and the end of its transfer. An event that a counter takes in
  during that same cycle is lost, and every later one is counted. Events
  close to the write may therefore fall on either side of it.
* Counters wrap at 2^32.

Transfers
~~~~~~~~~

A transfer is started by an address phase with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get
a zero-wait OKAY, and an address phase without ``ahb_hsel`` or
``ahb_hready`` is ignored. A transfer gets the two-cycle ERROR response
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) when its
address is not in the table, when its size or alignment is not a word, when
it writes a read-only register, or when it reaches a core register while the
core is in reset (a core register transfer still waiting after the second
``hclk`` rising edge after ``rst_n`` falls included; one that the core
answered before the fall can end OKAY). A transfer refused for its address,
size, alignment or a write to a read-only register gets the ERROR response
with no wait state. ``ID``, ``REVISION`` and ``STATUS`` answer with no wait
state, also while the core is in reset. A core register answers after wait
states, at most 4 ``clk`` and 6 ``hclk`` cycles (at most 6 ``hclk`` cycles
at the functional clocks), and a write always has at least one. Read data
is valid in the cycle that ends the transfer. ``ahb_hreadyout`` is low for
the whole of a transfer's wait states, so the next address phase is taken
only in the cycle that ends the transfer before it. Transfers are therefore
answered one at a time and in order, and a read of ``MODE`` after a write
returns the value written.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through
synchronizers. Each must stay low for at least 16 cycles of ``clk`` and 10
cycles of ``hclk``, which covers the other side's synchronizer and one round
trip of the register handshake. With ``test_mode`` high the synchronizers
are bypassed. ``MODE``, the counters and the register handshake hold known
values only once ``rst_n`` has been asserted, and ``hresetn`` alone does not
set them.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - what the other side sees
   * - ``rst_n`` alone
     - every block held is dropped, the cache is emptied, ``MODE`` and the
       counters return to their reset values, ``lit_ready`` and
       ``out_valid`` fall
     - core register transfers get ERROR from the cycle after the reset is
       seen in ``hclk`` until it has been released there, one still waiting
       then included; ``ID``, ``REVISION`` and ``STATUS`` still answer, and
       ``STATUS`` reads 1
   * - ``hresetn`` alone
     - the bus slave returns to idle at once, takes no address phase while
       the reset lasts, also one that the master still drives, and drops a
       waiting transfer. A core register write that the reset cuts in the
       first cycle of its data phase is dropped, and one that it cuts in a
       later wait state takes effect. A fall at the edge between the two
       lets the write take effect whole or not at all.
     - coding goes on without a break; ``MODE`` and the counters keep their
       values, and no register write is repeated or applied in part
   * - both
     - both of the above
     -

A reset ends for the logic behind it when its synchronizer releases it, at
the second rising edge of that logic's clock after the pin rises. The bus
slave leaves reset at the second rising edge of ``hclk`` after ``hresetn``
rises, like a master whose reset passes through an equal synchronizer.

.. list-table::
   :header-rows: 1

   * - after
     - first transfer answered normally
     - earlier transfers
   * - ``hresetn`` rises
     - address phase at the second ``hclk`` rising edge after the rise
     - must not be started, since the slave is still in reset
   * - ``rst_n`` rises
     - ``ID``, ``REVISION`` and ``STATUS`` at once; core registers from the
       address phase at the second ``hclk`` rising edge after the core
       leaves reset (the second ``clk`` rising edge after the rise), when
       ``STATUS`` reads 0
     - core registers get ERROR

The bench starts a transfer in the first cycle after each reset ends, as
defined here.

``STATUS`` follows the resets as in the table below. An edge count names the
``hclk`` rising edge at which the address phase starts. A core register
transfer whose address phase starts after ``rst_n`` falls but before
``STATUS`` reads 1 is still taken, and it gets ERROR after its wait states
like a core register transfer still waiting after the second ``hclk`` rising
edge after ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - condition
     - ``STATUS`` reads
   * - ``rst_n`` falls
     - 1 from the address phase at the second ``hclk`` rising edge after
       the fall, and for as long as ``rst_n`` is low
   * - ``rst_n`` rises
     - 1 until the core logic leaves reset at the second ``clk`` rising edge
       after the rise, and 0 from the address phase at the second ``hclk``
       rising edge after that, the first address phase in which a core
       register transfer is answered
   * - ``hresetn`` alone
     - the core's state from the first transfer after the bus slave leaves
       reset, because the two stages behind ``CORE_RESET`` have no reset:
       0 with the core running, 1 while ``rst_n`` is held low
   * - ``test_mode`` high
     - as with ``test_mode`` low while ``rst_n`` falls; after ``rst_n``
       rises, 0 from the address phase at the second ``hclk`` rising edge
       after the rise, since the core reset then bypasses its synchronizer

Latencies
---------

Both latencies count cycles of ``clk``.

* Header latency: from the cycle in which the last beat of a block is taken
  to the first cycle in which the first word of its header is offered on
  ``out_valid``. At most 1,000, for every block whose ending beat was
  announced, while ``out_ready`` has been high since the first header word of
  the previous block was offered.
* Packer path: from the cycle in which the block buffer is read for the word
  whose code completes an output word (or whose block end flushes it) to the
  cycle in which that word is offered on ``out_valid``, with ``out_ready`` high
  and no earlier word waiting. At most 7. It is measured by the packer-path
  unit bench, which sees the buffer's read strobe.
