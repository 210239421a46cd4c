Further-HENC design review
==========================

The plan was reviewed twice on the requirements and the plan alone, by
working concrete cases through it. Each row gives the failing case found, its
severity, the fix now in the design and the test or run that covers it. The
state of each covering test is kept in the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Load, tree, lengths and final pass followed by a 256-cycle cache
       update took 1,063 to 1,103 cycles a block, so a flat histogram
       dropped ``lit_ready`` and missed 1,024 cycles a block.
     - high
     - The previous block's new table is written into its cache entry during
       the next load, word by word as each word is read and costed. The
       choice moves to about t = 860.
     - model schedule test on a flat block; bench ``workload`` prints
       ``block_cycles``
   * - DR-02
     - A patch header needed the base table's lengths, one symbol a cache
       word, after the choice, which took about 256 cycles, stalled the
       packer and pushed the header latency to about 1,070.
     - high
     - The final pass packs the new lengths eight a word and the change map
       against every cached table into the free half of the drained
       histogram bank. The header reads them after the choice.
     - bench ``workload`` with consecutive patch blocks
   * - DR-03
     - The cached expansion started writing canonical codes without the
       number of shorter codes in that table.
     - medium
     - Each cache entry's length counts are counted in the load pass.
     - case ``cached_lengths`` compared word for word with the model
   * - DR-04
     - The packer latency was measured to the first output word with a
       code, which with 1-bit codes leaves at about cycle 20.
     - high
     - The figure is the pipeline depth, from the read strobe of the word
       whose code completes an output word to that word's ``out_valid``.
     - packer-path unit bench on a skewed and a stored block
   * - DR-05
     - A page start seen at the next block's first beat cleared the cache
       too early, so the block before it was costed against an empty cache
       and then inserted where the decoder had cleared.
     - medium
     - The page flag travels with its block and the cache is cleared when
       that block's load starts. The first block after ``rst_n`` opens a
       page.
     - cases ``pages`` and ``patch_page``; decoder mirror in the bench
   * - DR-06
     - ``rst_n`` alone left the bus side's request set, so an old write was
       replayed after reset; ``hresetn`` alone made a false toggle.
     - high
     - Each reset is synchronized into the other clock and clears both ends
       of the handshake. Core register transfers get ERROR during a core
       reset.
     - bench reset runs; control unit bench
   * - DR-07
     - Under long back-pressure a short block loaded and rewrote the code
       table that a stalled block was still packed from.
     - high
     - A load starts only after the packer has finished the block two
       ahead.
     - bench ``backpressure``: output held inside a full header while
       short blocks are chosen and packed
   * - DR-08
     - A one-beat block after a full block could not get its header out
       within 1,000 cycles.
     - high
     - Block ends are paced 1,024 cycles apart, announced one beat ahead by
       ``lit_end_next`` so that ``lit_ready`` falls before the ending beat.
     - bench ``short_after_full``, header latency of every block
   * - DR-09
     - Forwarding by symbol lost an increment when neighbouring symbols
       that share a histogram word came back to back.
     - medium
     - Forwarding compares the word address and merges both halves.
     - case ``neighbours`` compared word for word with the model
   * - DR-10
     - Channel A could not hold the intake, buffer control and packer, and
       about 110 signals crossed one column cut against 73 free tracks.
     - high
     - AND-OR bank select at the banks with one read bus east; packer and
       queue in the south centre; channels sized from track counts.
     - global-route congestion map of the placed floorplan
   * - DR-11
     - The plan's SRAM pin map was wrong: most address pins of both ports
       sit near the bottom edge.
     - medium
     - Orientations and channels follow the LEF's pin map.
     - floorplan placement report and congestion map
   * - DR-12
     - The SRAM address and mask pins' 0.04 ns slew limit and the read
       data pins' 27.6 fF limit were not budgeted.
     - medium
     - Those pins are held to an SDC transition limit with a driver close
       by, and read bits are captured or buffered within about 100 um.
     - sign-off timing electrical items on the routed design
   * - R2-1
     - Under back-pressure a fifth short block was counted into the
       histogram bank of the third, which was still waiting to be loaded.
     - high
     - A block's first beat is taken only when its bank has been drained
       and cleared by the block two ahead.
     - bench ``backpressure``: random bursts of stall and the full-block
       runs after a stall (the scenario with six short blocks behind a
       stalled full block does not reach this case alone)
   * - R2-2
     - A one-beat block offered right after a full block was taken before
       the intake could see ``lit_end``, so its header came about 1,883
       cycles after it was taken.
     - high
     - ``lit_end_next`` announces the ending beat, and the latency is
       measured from acceptance at the port.
     - bench ``short_after_full``
   * - R2-3
     - After an output stall the packer never caught up with full blocks,
       so the header latency stayed above 1,000 cycles with ``out_ready``
       high.
     - high
     - The ending beat waits until 64 cycles after the previous block's
       first header word, which restores the schedule after a stall.
     - bench ``backpressure``: twelve full blocks with a 200-cycle and a
       400-cycle stall, header latency of every block afterwards
