Further-HENC design review
==========================

The plan was reviewed twice on the requirements and the plan alone, by
working concrete cases through it. The open centre of the middle row (R3-6),
which changes the plan's macro slots, was reviewed the same way on the
requirements, the plan and the change (rows R4-1 to R4-6). A review of the
routed sign-off r71 gave rows R5-1 to R5-5, and the two rows of turned macros
(r80), which replace the plan's three rows, were reviewed on the
requirements, the plan and the change (rows R6-1 to R6-9). A review of the
hand-off of release 1.0 gave rows R7-1 to R7-7. Release 1.1 changes the
builder's presort and merge and gates the clocks of registers that held
their value through an enable. Each change was reviewed on the requirements,
the specification and the change alone, working the cases of a block of one
symbol, 256 distinct symbols, the deepest length limit, back-pressure in the
merge and each reset during a build through it, and its mutant draw was read
(rows R8-1 to R8-7). A review of release 1.1's reports and records gave rows
R9-1 to R9-4, of which release 1.1.1 fixes the first by a metal-only ECO and
the second in its release record. A review of release 1.1.1's reports and
picture gave rows R10-1 to R10-3. Release 1.2 fixes them with R9-3 and R9-4
in a new layout, and its clock gates at the SRAM ports were reviewed on the
specification and the change, working an access in each cycle, a select
that arrives late, scan shift and capture, and a read whose data is taken
one cycle late (row R10-4). A review of release 1.2's reports, records and
README gave rows R11-1 to R11-4, which release 1.2.1, a metal-only ECO that
adds the ``REVISION`` register, answers where metal alone can. Rows R12-1
to R12-4 come from a review of release 1.2.1's records and reports, and
release 1.3, a new layout, answers them. The plan of release 1.4, which
adds a 90 MHz grade of the same layout, was reviewed on the requirements,
the plan and the grade's limits (rows DR-13 to DR-17), and a review of
release 1.3's records gave rows R13-1 to R13-4. The plan of release
1.4.1, which adds the ``STATUS`` register by a metal-only ECO on release
1.4's layout, was reviewed on the requirements, the bus slave's RTL, the
spare reach check and the records of releases 1.2.1 and 1.4 (rows DR-18 to
DR-21), and a review of release 1.4's records gave rows R14-1 to R14-3.
The change of release 1.5, which keeps the register handshake through a bus
reset alone and clears its core end in step with ``clk``, was reviewed on
the requirements, the plan and the change, working each reset's assertion
and release at every phase of the two clocks with a transfer in flight
(rows DR-22 to DR-25). Release 1.6 mends a fault that release 1.5's bus
slave kept under a bus reset alone (row DR-26), and its change was reviewed
the same way, working each phase of the bus reset's fall against ``hclk``
with every kind of transfer in flight and held behind another, in two
rounds (rows DR-27 to DR-32). Each row
gives the failing case found, its severity, the fix now in the design and the test or
run that covers it. The state of each covering test is kept in the README's
table of open items.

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
     - The core reset is seen in ``hclk`` and clears both ends of the
       handshake. Core register transfers get ERROR during a core reset.
       From release 1.5 the bus reset leaves the handshake as it is, and a
       request launched before it is finished during the reset (rows DR-22
       and DR-26, Further-HENC specification, Resets of the register
       handshake).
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
   * - R3-1
     - The table cache uses 70 pins on its port 0 edge and 34 on its port 1
       edge. Turned R0 in the south row, the port 0 edge faced channel S,
       24 um high with about 35 tracks, so the cache writes ran along the
       die edge: 23 signals at the worst cut of channel S and 22 through
       gap 3-4 of the south row in r30a.
     - medium
     - The table cache is placed MX. Port 0 faces channel B and the logic,
       its address side still faces the centre, and only the port 1 read
       data face channel S.
     - r31i against r31g: overflow 40,915 against 31,415, routed WNS
       -1.01 against -0.74 ns
   * - R3-2
     - The histogram banks, turned R0 or MY, face channel A with their
       port 1 read data and channel B with their writes, so the histogram
       logic settled in channel A beside the read data and its writes and
       addresses crossed the middle row (137 signals through the west margin
       and gap 1-2 in r13).
     - medium
     - Both banks are placed MX: the read data face channel B, towards the
       builder and the header, and the writes and addresses face channel A
       and the intake.
     - r31h and r32e without the turn: overflow 39,163 and 36,089, routed
       WNS -1.06 and -0.83 ns, against 31,415 and 35,267, -0.74 and
       -0.59 ns with it (r31g, r32c)
   * - R3-3
     - The channel and gap widths came from placement counts of r05. In
       r30a the west and east margins of the middle row carried 73 and 21
       signals on 55 and 31 um, while gaps 2-3 and 3-4 carried 135 and 256.
     - high
     - Each width is set from the routed counts of ``make cuts`` (r30h).
       The margins keep the least width of 16 um and gaps 1-2 and 3-4 take
       83 and 106 um.
     - r31j (r05 counts) against r31g: overflow 51,920 against 31,415
   * - R3-4
     - The north strip was planned at about 8 um (10.8 um after the snap)
       for the tied-off port 1 edge. That edge still carries ``clk1``,
       which the clock tree stage hangs on each bank's port 0 clock, so the
       row cannot sit flush with the die edge.
     - low
     - The strip is cut to one step of the top-edge grid (3.9 um), enough
       for the four ``clk1`` wires on met3, and the height goes to the
       channels.
     - floorplan check of r32b; detailed routing of the strip not yet run
   * - R3-5
     - Synthesis builds the four-way bank select of each read bit from one
       gate for banks 1 and 2 and a second gate for banks 0 and 3. In the
       plan's order (banks 0 to 3 from the west) bank 0's read data crossed
       channel A to the second gate in the east half, so 44 to 63 read
       signals crossed the centre cut of channel A (r31g, r31c) against 20
       to 31 with the pairs side by side (r30j, r31b, r31f).
     - medium
     - The north row holds ``buf_bank1``, ``buf_bank2``, ``buf_bank0`` and
       ``buf_bank3`` from the west, so each pair of the select sits side by
       side and one 32-bit bus crosses the centre. ``make cuts`` shows the
       select's read data at each cut, should synthesis pair the banks
       otherwise.
     - r32b against r32c on the RTL of c3a82a1: overflow 30,019 against
       35,267, routed WNS -0.45 against -0.59 ns. On a working copy with
       other builder RTL the plan's order routed better (r31g against
       r31f), so the gain in total overflow is within the spread of
       placement.
   * - R3-6
     - With the plan's full middle row every signal between the north row
       and the south centre turned along channel A or B to one of the
       middle row's gaps, and the channels held most of the overflow
       (channel A 159,324 and channel B 171,245 weighted in r53, 26,148 in
       all).
     - high
     - The middle row keeps only ``hist_bank0`` and ``code_table0`` at its
       ends, and the south row takes ``hist_bank1``, ``build_scratch``,
       ``table_cache`` and ``code_table1``, all turned MX so that port 0
       faces channel B. The logic has one open centre between the north
       row's and the south row's port 0 edges.
     - r62e against r53 on the same netlist: overflow 20,033 against
       26,148; the overflow now sits where channels A and B of columns 1
       and 4 open into the centre (r62, r64)
   * - R3-7
     - The test pins sat under the south row's gap 1-2, so the scan enable
       tree and the scan inputs and outputs started at the mouth of
       channel B in column 1, where about 40,000 of the router's 61,545
       markers lay (r64).
     - medium
     - The test pins sit under gap 3-4 of the south row.
     - r68: 44,103 markers against 62,290, 20,194 in the mouth's square
       against 40,446
   * - R3-8
     - The builder's region was filled from the open centre's west end, so
       its densest wiring sat where channels A and B of column 1 open into
       the centre, and about 31,700 of 44,103 router markers lay at those
       two mouths (r68).
     - high
     - The builder's box starts 150 um east of the centre's west end, and
       the bus pins sit under the south row's gap 1-2, away from the
       builder's box.
     - r70: 14,443 markers against 44,103
   * - R4-1
     - The read select chain ends at bank 3, east of the packer's region,
       so the 32-bit read bus passes channel A's column 4 mouth twice: with
       the write bus and ``code_table0``'s port 1 read data, about 141
       signals against about 95 met3 tracks. Column 1's mouth takes about
       120.
     - high
     - None in the RTL. The router's markers lay mostly at the column 1
       mouths of channels A and B (r64), where the chain's direction does
       not help. A working copy with the chain in two halves that meet at
       the packer passed the testbench with a packer path of 6 cycles, but
       its layout routed with 38,105 markers against 14,443 and its clock
       tree put ``code_table0``'s ``clk1`` 33 ps after the last register at
       the fast corner (r74), so the frozen RTL keeps the single chain.
     - ``make cuts`` and the router's markers by place (r64, r74)
   * - R4-2
     - The four south-row macros read port 1 through channel S, which is
       kept for repair buffers, so no read bit can be captured within about
       100 um of its pin and each read crosses 540 to 740 um to the logic.
     - high
     - The read data are buffered in channel S by repair, which holds the
       pins' 27.6 fF limit. Without the keep-out the bus slave settled in
       channel S and its wires crowded the read data (110 signals at one
       cut in r62a).
     - sign-off electrical capacitance and slew on the ``dout1`` pins, and
       setup of the SRAM read paths (estimates, typical-only SRAM model)
   * - R4-3
     - The units' regions cover only the port 0 edges of their SRAMs, so
       address pins on the far side (``code_table1`` ``addr1[0]`` about
       480 um from the packer's region) get no driver close by.
     - medium
     - The regions are inclusive and bind only the cells of their unit.
       Repair places a buffer beside each such pin, in a soft keep-out where
       needed.
     - sign-off electrical slew on the SRAM address and mask pins
   * - R4-4
     - The builder's region fills 72% of its box, and its west side lies
       on the column 1 mouths, where the overflow sits.
     - medium
     - At global route a 60 um margin (21,666), a density of 0.60 (36,520)
       and both (33,553) did not help against 20,033. Judged at detailed
       route, a 150 um margin with the bus pins under gap 1-2 took the
       markers from 44,103 to 14,443, and is kept (R3-8); a density of 0.65
       made them 126,106.
     - r65, r70
   * - R4-5
     - The buffer banks' ``clk1`` pins face the north strip, which has no
       rows, about 430 um from any row by the gaps.
     - low
     - Each ``clk1`` shares the net of its bank's ``clk0``, so it needs no
       buffer, and the clock tree report lists the clock pins of ports
       whose chip select is tied off without judging their arrival.
     - clock tree report of each layout
   * - R4-6
     - The stated margins and gap 2-3 differed from the placement (15.64,
       16.10 and 98.90 um against 16.0, 16.0 and 98.7 um).
     - low
     - The floorplan page quotes the placed figures.
     - floorplan check of each layout
   * - R5-1
     - The route of r71 does not close (14,443 router markers, 20,893
       routing faults at sign-off), because the wiring demand exceeds the
       tracks at the builder's box (81% of the tracks on average, met3 95%)
       and the mouths of gap 2-3 (108% and 123%, met4 164% and 191%).
     - high
     - Three attempts at the cause, from the account of r76. Clock gates in
       clusters halved the clock wire (r77, 12,898 markers). A builder with
       less wiring cut the global route's overflow by a third but left the
       box as full (r79, not merged). The macros turned in two rows give one
       centre strip along the data flow (r80), and the router ends with no
       markers.
     - r76, r77, r79, r80, sign-off r81
   * - R5-2
     - The clock tree is not balanced through the clock gates: gated
       registers arrive up to 1.1 ns after the rest (skew 1.14 ns at ss),
       the port registers spread over 1.14 ns, and 2,145 clock pins exceed
       150 ps of slew at tt (r71).
     - high
     - Each gate's registers are cut into clusters of at most 8 within
       60 um, each with its own copy of the gate placed among them, and the
       trees are built down to the gates only (r77). Each SRAM clock pin has
       its own buffer, fed from the tree level that puts it with the
       registers.
     - clock tree report of each layout; sign-off clocks (r77, r78, r81)
   * - R5-3
     - The SRAM inputs are held to the design's 0.75 ns while the macro's
       tables stop at 0.04 ns; r71 read 5.04 ns at ``table_cache``
       ``addr1[1]``.
     - high
     - A buffer stands beside every SRAM input in use, those left far from
       their pins are ``buf_16``, and the layout's Liberty copy holds the
       inputs to 0.3 ns, which such a driver gives at ss (r78). Figures on
       these pins are estimates.
     - ``make sram-pins`` (then ``make sram-inputs``) on the sign-off's extracted wires (r78, r81)
   * - R5-4
     - The half-cycle packer path (``buf_bank2`` to ``code_table1``) misses
       setup at ss by 1.061 ns on a detoured route (r71).
     - high
     - Decided on the closed route: the path meets setup at ss in sign-off
       r86 (estimate, typical-only SRAM model), so the RTL keeps it.
     - sign-off slack at ss (r81, r86)
   * - R5-5
     - Mutants 11 (``fetch2_valid`` never reset), 12 (a constant bit of the
       scorer's ``BASE`` compare), 24 (the clock inverted at a merge slot's
       gate) and 105 (a rank-limit index compare stuck at 1) survive every
       run.
     - medium
     - None is caught by a bench run. 24 changes no output of the merge in
       the functional mode: ``make merge-proof`` proves it by k-induction on
       the merge at the design's 16 runs of 3 slots, under the input
       assumptions that record r88 lists. 11, 12 and 105 have no proof. In
       by-hand runs against a copy of the RTL's register, 11 differs only
       from the fall of the core reset to the next edge, 12 only from
       ``BASE`` through ``PICK`` with ``choice_ready`` low, and 105 only
       during ``PREP``. This row is the record of release 1.0. Release 1.1
       has its own draw, row R8-1.
     - ``make merge-proof`` and the by-hand runs on all 12 bench runs (r88)
   * - R6-1
     - Turned, the code tables' port 1 address spans from the north to the
       south edge strip, so the half-cycle read path from the banks at the
       west end to the code tables at the east end runs about 3 mm; on
       placement estimates it had -0.09 ns.
     - high
     - None needed. On the closed route of r81 it missed by 1.27 ns, when
       the read data pins drove long wires; with a buffer beside every read
       pin (r82) the path meets setup at ss (sign-off r86, estimate).
     - sign-off slack at ss (r81, r82, r86)
   * - R6-2
     - 317 of 408 read-data pins in use lie over 150 um from any row, so
       277 exceed their 27.6 fF load limit (worst ``code_table1``
       ``dout1[1]`` 100.4 fF on placement estimates).
     - high
     - The rows deep in the gaps and in the margins form an exclusive region
       for the cells beside the SRAM pins, and every read data pin in use
       hangs on a ``buf_4`` beside it (r82).
     - sign-off electrical capacitance (r81, r82, r86)
   * - R6-3
     - Drivers of SRAM inputs deep in the gaps are legalized at the gap
       mouths, up to 545 um from their pins, and 14 inputs exceed 0.3 ns.
     - high
     - The drivers stand beside their pins in the pin cells' region (r82),
       on the nearest macro edge that has a row beyond it, which keeps the
       pins on the rowless die-edge strips close too (r87); the 7 left over
       100 um away are ``buf_16``. Every input is within 0.3 ns at ss.
     - ``make sram-pins`` (then ``make sram-inputs``; r81, r82, r86, r87)
   * - R6-4
     - Drivers split the shared write-bus nets, so gap 1-2 carries 130
       wires where 99 were counted, and the met4 straps in the gaps were not
       deducted.
     - high
     - The router closes the route with the gaps as they are (r80, and with
       the pin cells of r82); the widths stay.
     - router markers and sign-off routing (r80, r81)
   * - R6-5
     - The pins on the die-edge strips (12 north, 17 south) are in no gap's
       count.
     - medium
     - As R6-4.
     - router markers and sign-off routing (r80, r81)
   * - R6-6
     - The far clock pins of the dual-port macros lie 412 to 451 um from any
       row, and their buffers drive up to 0.16 pF.
     - medium
     - Each clock pin has a buffer beside it, a pin over 200 um from the
       tree is fed through a relay beside the tree, and each feed and size
       is chosen by the arrivals at both corners and by the slews at the pin
       and on the feed.
     - sign-off clock-pin slew (r81, r86)
   * - R6-7
     - The overflow of 532 and the clean route of the arrangement alone did
       not include the drivers and clock buffers.
     - medium
     - r80 gives the merged flow's route separately, and r81 its sign-off.
     - r80, r81
   * - R6-8
     - The integration notes gave the old met5 strap pitch.
     - low
     - The notes give the strap pairs of the turned rings.
     - integration notes
   * - R6-9
     - The buffer banks' idle ``clk1`` pins take clock buffers fed from
       leaf nets up to 731 um away, through the tightest gaps.
     - low
     - Kept, so that the idle pins do not load the pins in use; their wires
       are in the routed count.
     - router markers (r80, r81)
   * - R7-1
     - The hand-off SDCs were copies of ``constraints/``, which source the
       sign-off's SDC procedures by their install path and call one of them
       for the clock arrival. In a timer session without that file the read
       stops at the ``source`` line.
     - high
     - ``make views`` writes an SDC for each mode and corner with every port
       delay as a number (the budget plus the reference register's late or
       early arrival at that layout, named in a comment), and
       ``make views-check`` fails on a ``source`` line, a call of those
       procedures or a delay that is not a number.
     - ``make views-check``, seen to fail on a copy of the functional
       constraints; release run
   * - R7-2
     - The views' netlist on its own SPEF gave +0.07 ns of setup at ss
       where the sign-off gave +0.275 ns, and 484 drivers had no
       parasitics. The views were extracted by the router's own extractor,
       which gave 7.7% more capacitance and 4.7% less resistance than the
       sign-off's, also with the sign-off's settings.
     - medium
     - The views are extracted from the final DEF by the sign-off's
       extractor with its rules and settings, and give the sign-off's
       figures at every corner and in both modes. ``make views-check``
       sorts the drivers without parasitics by kind and fails on a net that
       carries a signal among them.
     - ``make views-check``, seen to fail on a SPEF without one signal
       net; release run
   * - R7-3
     - The README and R5-5 cited a proof that no merge slot is written
       while its word is the head. It covered 2 runs of the merge, stayed
       undecided at 4 and 16, and was not kept. The reason given for 11
       claimed an idle tree, but in the one run where it differs the tree
       was building when the reset fell.
     - medium
     - ``make merge-proof`` proves the slot property and the mutant 24
       miter at 16 runs, with a cover and two wrong copies that must fail.
       The survivors' reasoning keeps only what r88 shows.
     - ``make merge-proof`` (r88)
   * - R7-4
     - The layout had no decoupling capacitance: the last fill step placed
       only plain fill, 77,436 cells and not one ``decap``.
     - medium
     - The rows are filled with ``decap_12`` down to ``decap_3`` first and
       plain fill only in the last one or two sites of a gap, after routing
       and after the ECO stage. The floorplan page gives the decoupling
       area by region.
     - sign-off placement, DRC and LVS on the filled layout (r90), region
       report, release run
   * - R7-5
     - The packer's region was sized for 82,124 um2 at 0.72, but the placer
       counts each cell with its padding, 100,281 um2, and raised its target
       in the region from 0.70 to 0.90. The placer also kept every other
       cell out of the box, so the clock tree and repair cells of the
       packer's nets stood outside it.
     - medium
     - The box is sized for the padded cells at 0.68, under the placer's
       target, and the placer keeps 0.70. The region is dissolved once
       global placement is done. The region report gives the row use after
       the clock tree and the ECO stage.
     - placement log and region report (r90 to r93), release run
   * - R7-6
     - The clock-pin slew (148.9 ps at tt of 150) and the worst read pin
       load (26.3 fF of 27.6) passed with almost no room.
     - medium
     - The read buffers are fixed beside their pins (23.8 fF of the 26.3
       was wire after legalizing had moved them up to 100 um), the tree is
       built to 0.18 ns at ss with sink clusters of at most 60 um, and the
       packer's box no longer keeps tree cells away. ``make clock-tree``
       fails above 135 ps at tt and ``make sram-pins`` above 24.8 fF.
     - ``make clock-tree`` and ``make sram-pins`` (r93: 106 ps, 9.1 fF),
       release run
   * - R7-7
     - The synchronized reset nets were buffered by slew repair alone. The
       core reset reached its 1,521 reset pins through 1 to 15 cells, 0.38
       to 5.40 ns after its mux at ss, so its depth and spread were
       unknown and any change could move them.
     - medium
     - A planned tree for each synchronizer, built before repair and kept
       from it (``flow/reset_tree.tcl``), with levels of 16, 8, 4 and 2
       within 200, 400, 800 and 1,400 um and buffers sized for 0.4 ns at
       ss. ``make reset-trees`` gives depth, insertion delay and spread at
       ss and ff.
     - ``make reset-trees`` and sign-off slack (r89, r93), release run
   * - R8-1
     - In the draw of commit aaf6a77, with the new presort and the
       two-slot merge, mutants 10 (``fetch2_valid`` never reset), 11 (a
       constant bit of the scorer's ``BASE`` compare), 24 (the clock
       inverted at the gate of slot 1 of run 2 in the merge) and 105 (a
       rank-limit index compare stuck at 1) survive every run. They are
       the changes that survived as 11, 12, 24 and 105 in release 1.0.1.
       The frozen RTL of release 1.1 (commit 136ed18), with its clock
       gates, draws the same four changes as 9, 10, 24 and 105.
     - medium
     - None is caught by a bench run, and no run or reasoning finds an
       output port that one of them changes. ``make merge-proof`` now
       proves, on the merge at 16 runs of 2 slots and under the input
       assumptions of record r88, that no slot is written while it holds
       the head of a run with data and that 24 changes no output of the
       merge in the functional mode. Its cover is reached and its two
       wrong copies fail. 10, 11 and 105 have no proof. By-hand runs with
       port traces show no output change in all 12 bench runs and the
       engine unit bench. 10 differs in no bench run and only from the
       fall of a core reset to the next edge in directed resets of the
       engine unit bench, 11 only from ``BASE`` through ``PICK``, and 105
       only during ``PREP``.
     - ``make merge-proof`` (rerun on commit 136ed18) and the by-hand runs
       (r97)
   * - R8-2
     - The presort's ordered list is emptied by its start pulse and at the
       end of each run, not by the core reset. Fed after a core reset in
       the middle of a build without a start pulse, the stale keys would
       take the place of the largest keys of the first run.
     - low
     - None needed. The engine feeds the presort only in its load step,
       which it enters from idle with the start pulse, and the core reset
       returns it to idle. With the start pulse the module passes at every
       reset point of a run being gathered, written or merged.
     - bench runs ``core_reset`` and ``both_reset``, engine unit bench
   * - R8-3
     - The insert puts 2 x ``PRESORT_WIDTH`` compares and a five-way select
       on the path from the engine's weight registers into the list. The
       presort placed alone at ss gave -0.02 ns on that path at width 16 and
       -0.49 ns at width 32, where the old presort had 5.7 ns to spare.
     - medium
     - None at width 16. The whole layout meets setup at ss, and the path is
       not among the 20 worst of the sign-off. Only width 16 is laid out and
       signed off. Another width needs its own layout, and at width 32 a
       register at the presort's input (one cycle more in the load step).
     - sign-off slack at ss (r98, release run)
   * - R8-4
     - With two slots a run that is drained every cycle cannot ride out a
       hold of the read port of two cycles or more. With the port held 4
       cycles in 8, the last leaf came 420 cycles after the merge start at
       width 16, against 351 with three slots.
     - low
     - None needed. The port is held only by the engine's own reads of
       ``build_scratch`` in the cache update, at most one cycle in eight,
       and single-cycle holds stall the two-slot merge less than the
       three-slot one.
     - bench ``workload`` (1,024 cycles a block), tree end on the flat
       block in the engine unit bench (t = 559 against 650)
   * - R8-5
     - The specification's size section and the presort's title still
       described the registered compare network.
     - low
     - Specification and title rewritten for the new presort and merge.
     - the specification of release 1.1
   * - R8-6
     - The tree's node write flag had no reset and was kept through the
       steps after the build. A core reset in the build step with a node
       write pending left the flag set, so the tree asked for a node write
       at one address in every cycle until the next start, and after
       power-up the flag was unknown. The clock gate of the tree's step
       registers did not cause it, but the review of the gates found it.
     - low
     - The flag has an asynchronous reset of its own and follows the node
       decision in the build step alone (commit 136ed18), with the same
       writes in every block.
     - tree reset unit bench (``make units``), which fails on the tree of
       commit 2129df2
   * - R8-7
     - The enable of each merge run's clock gate holds the leaf pop, which
       runs from the tree's leaf choice through the merge nodes, and it
       now meets the setup time of the gate's own enable pin. A late
       enable gives a missing or an extra clock edge on the run's counters.
     - medium
     - None needed. The sign-off times the enable pins of the gates, and
       the whole layout meets setup at ss. If it ever fails, the enable
       can take the run's registered count in place of the pop.
     - sign-off slack at ss (r98, release run)
   * - R9-1
     - The four buffer banks use port 0 alone (``henc_buffer`` ties
       ``p1_cs`` low on ``buf_bank0`` to ``buf_bank3``), but the SRAM
       wrapper takes ``clk1`` from the core clock, so the tree drives four
       clock pins that never take an access. The SRAM's Liberty view charges
       9.59 pJ on each edge of ``clk1`` whether ``csb1`` is high or low,
       1.53 mW a pin at 80 MHz and about 6.1 mW for the four, 5.9% of the
       workload's 104.6 mW in r100. The worst pin inside the clock trees in
       r100, 0.45 ns of slew at ss, is the input of the clock buffer of
       ``buf_bank0``'s port 1.
     - medium
     - Release 1.1.1: the wrapper's ``READ_PORT`` parameter holds ``clk1``
       low on the four banks (patch in ``eco/``), and a metal-only ECO on
       the routed database of release 1.1 ties each ``clk1`` pin and the
       inputs of the two clock buffers that fed it to the free low output
       of the tie cell that holds ``csb1`` high.
     - release run of release 1.1.1 (both sign-off configurations, frozen
       check, power goal)
   * - R9-2
     - The release record of 1.1 (r100) has less than those of releases
       1.0 and 1.0.1. It gives no five worst setup paths at ss and hold
       paths at ff in each mode, no insertion delay and skew of each clock
       at ss and ff, and no excerpt of the sign-off report, which r87 and
       r94 kept.
     - low
     - The release record of 1.1.1 gives them for the rebuilt layout of
       release 1.1 and for the ECO's layout, with excerpts of both sign-off
       reports in ``runs/``.
     - release record of release 1.1.1
   * - R9-3
     - The core reset tree is no longer balanced. The relays of r99 deepen
       its east half, and the arrivals spread over 1.903 ns at ss against
       0.597 ns in release 1.0.1. Recovery and removal pass, but the tree's
       plan in the floorplan document no longer states what the flow
       builds.
     - low
     - Release 1.2: every level above the leaves halves its nodes evenly,
       the relays of the top wires are part of the plan on both halves, and
       a trunk of equal wires joins the root to the top, so every load lies
       behind the same number of buffers. Depth and spread are derived in
       the floorplan document, and the tree's slew target is 0.3 ns at ss.
     - ``make reset-trees`` in the release run of release 1.2 (spread at ss
       at most 0.8 ns)
   * - R9-4
     - The layout carries no spare cells, so a functional ECO that needs a
       gate can't be metal-only on this database.
     - low
     - Release 1.2: a cluster of spare gates and a spare scan flop in each
       unit's area of the centre strip, about 1% of the design's cells,
       inputs tied low through a tie cell of the cluster, outputs open,
       placed before detailed placement and kept from repair. The floorplan
       and scan check counts them and fails on a spare on a chain or with a
       connected output.
     - floorplan and scan check in the release run of release 1.2; frozen
       check of the next functional ECO
   * - R10-1
     - The README's picture of release 1.1.1 is 640 px wide and the
       macros' instance names cover it, so no cell row, route or gap of
       the picture of r103 can be read.
     - low
     - The picture is drawn at 0.55 um a pixel with short macro labels, and
       a close-up of one gap shows its pin cells, port gates and spares.
     - ``make route-picture`` on the release layout
   * - R10-2
     - The root of ``hclk``, the net from the pin to the tree's first
       buffer 479 um away, with an antenna diode on it, reaches 0.433 ns at
       ss and 262 ps at tt (r103), the worst pin inside the clock trees,
       and no check holds a pin inside the trees to a limit.
     - medium
     - A clkbuf_16 stands beside each clock pin in front of the tree. The
       tree builder keeps its cells at most 300 um apart, every tree buffer
       whose loads see more than 0.2 ns at ss is split after it, and long
       wires to the SRAM port gates are driven and repeated (record r105).
       ``make clock-tree`` holds every pin inside both trees to the
       specification's 150 ps at tt and the clock pins to 135 ps. The
       ports' own transition, which the constraints give, is listed and
       not judged.
     - ``make clock-tree`` in the release run of release 1.2
   * - R10-3
     - Sixteen SRAM clock pins take an edge in every cycle, and 37% of
       those edges access the macro (158,302 of 426,176 port-cycles of the
       workload run on the RTL of release 1.1.1). The Liberty view charges
       9.59 pJ on each edge, selected or not, about 24.5 mW of the
       workload's 98.27 mW in r103.
     - medium
     - Release 1.2: each used port's clock passes a gate of the SRAM
       wrapper that opens only in the cycles in which its select reaches
       the macro, and the unused read ports of the buffer banks are held
       low by a wrapper parameter. The gates are leaves of the core clock
       tree beside their pin cells, balanced with the registers.
     - power and per-pin activity in the release run of release 1.2 (goal
       at most 88.4 mW)
   * - R10-4
     - A port gate samples its enable before the clock reaches it, and the
       clock reaches the gate up to 0.5 ns before the macro's pin. A select
       that arrives late at the gate but in time at the macro would give a
       missing edge, and a lost read or write, with no failing check at the
       macro's pins. A unit that took read data a cycle after the one that
       follows its access would see the data held rather than the unknown
       value that the SRAM model drove after an idle edge, so the bench on
       release 1.1.1 would no longer catch it.
     - medium
     - The sign-off times each gate's enable as a clock gating check, and
       ``make sram-pins`` lists the enable slack of all sixteen gates. The
       specification states, unit by unit, the register that takes each
       read in the cycle after its access.
     - ``make sram-pins`` and the sign-off in the release run; bench runs
       on the RTL and the final netlist
   * - R11-1
     - The clock tree group of release 1.2 draws 19.26 mW on the workload
       against 14.81 mW in release 1.1.1 (r106 against r103). The insertion
       delay of ``clk`` at ss grew from 3.46 to 4.26 ns, a third of the
       period, and its skew from 0.315 to 0.391 ns, with 1,670 gates and
       gate copies in the trees. The split nets, relays and repeaters that
       hold the pins inside the trees to 150 ps cost about 4.5 mW of the
       15.4 mW that the SRAM port gates save.
     - medium
     - Release 1.3 packs the gate copies (1,102 against 1,462), steps
       450 um between tree cells with a ``clkbuf_16`` trunk, bounds a leaf
       to 10 sinks and gives early leaves smaller cells: 16.50 mW and
       3.19 ns of insertion delay at ss. The skew stays open at 0.499 ns
       against an aim of 0.33 ns (records r114 and r115).
     - records r113 and r114, release run r115
   * - R11-2
     - A second mutant draw (seed 2) passes its bars but leaves seven
       survivors outside the SRAM wrapper (7, 12, 26, 32, 108, 110 and 111
       of that draw) that no test, proof or argument answers.
     - medium
     - Each survivor gets a test that kills it, a proof, or an argument
       with a bench run that it changes no output port (record r108). The
       design and the draw are not changed.
     - ``signoff run ... --only mutants --seed 2`` (record r108)
   * - R11-3
     - No check measures the clock rule's spacing on release 1.2's layout,
       and the sign-off holds the rule's nets to the layer's spacing alone.
       A metal-only ECO reroutes nets beside the clock nets.
     - medium
     - ``make rule-spacing`` measures every wire and via of every other net
       against each wire of a net that carries the rule, and fails on a
       pair under the rule's spacing. The ECO's route keeps blockages round
       the rule nets' wires.
     - ``make rule-spacing`` on release 1.2's layout and in the release run
       of release 1.2.1
   * - R11-4
     - The spare plan is untried: no change has used a spare, and the
       spare check holds a widely spread unit's cluster only to the middle
       80% of its cells' box.
     - low
     - Release 1.2.1 builds its change from spares alone and records, for
       each used spare, its cluster, kind, function, distance and slack.
       The floorplan document states what the next layout release's plan
       should change.
     - release record of release 1.2.1 (r110), ``make spare-report``
   * - R12-1
     - The spares were out of reach. Release 1.2.1's electrical check
       (release run r110) found 31 pins over 0.75 ns at ss, worst
       1.699 ns, because seven read data bits were wired to spares 220 to
       350 um from their registers.
     - high
     - Release 1.3 puts a cluster of four sets and two strong buffers at
       the read data registers, three mux2 in every set, a flop and a
       buf_8 in every cluster, and a cluster within 150 um of every
       register that drives an output port. ``make spare-reach`` measures
       the reach and replays release 1.2.1's patch on the new spares.
     - ``make spare-reach`` in release run r115, seen to fail on release
       1.2's layout
   * - R12-2
     - Only two patch bits can change by a tie move. The specification
       allowed patch values 0x01, 0x03, 0x41 and 0x43 alone, so a release
       1.2.2 could not be made by metal alone.
     - medium
     - Each patch bit of ``REVISION`` comes from a tie cell of its own,
       kept through synthesis, placement and repair, and placed beside its
       read data register. Any patch value is a move between the two
       outputs of those ties.
     - bench and gate-level bench of release 1.3 (REVISION reads
       0x00010300), ``make spare-reach`` (each tie within 50 um of its
       register, high output free) and the tie table of record r115
   * - R12-3
     - The block handed off is not signed off. The integration notes
       handed off release 1.2.1 while its electrical check failed.
     - high
     - Release 1.3 is built and signed off by ``make signoff`` from a clean
       checkout, and the integration notes name the signed-off release to
       integrate.
     - release run r115 (``SIGNOFF PASS henc: 29 passed``, every project
       check passes)
   * - R12-4
     - Two timers, two hold figures. ``make eco-report`` gave the worst
       hold of ``clk`` at ff on release 1.2.1 as +0.099 ns, the sign-off
       +0.110 ns on the same layout. The report timed ss and ff in one
       session and read the constraints before the parasitics, so the
       constraints' port delays took another reference register, whose
       clock arrives 25.7 ps earlier at ff, and one scan input path lost
       as much hold.
     - medium
     - ``make sram-pins``, ``make reset-trees`` and ``make clock-tree`` time
       one corner a session, read the sign-off's parasitics before and
       after the constraints, and say in one line what they set up and
       that the sign-off's figures are the ones judged. The router's timer
       still differs from the sign-off's by up to 0.11 ns on a few register
       paths, so only the sign-off's slacks are judged.
     - record r112; the reports on release 1.2's layout within 4 ps of the
       sign-off at the port gates and 2 ps on recovery and removal
   * - DR-13
     - The grade's limits first gave the literal port 65% of the period
       (7.222 ns at 90 MHz), while the match stage's unregistered select
       and late sampling of ``lit_ready`` are the same logic in one GDS and
       keep their 8.1 ns. The block's side would have been granted 3.9 ns
       where the chip gives it 3.0 ns.
     - high
     - The grade holds ``lit_*`` at 8.1 ns each way
       (``constraints90/henc90_func.sdc``). The literal port is a path class
       of its own, and the intake takes every pin to its first register
       through a select between values computed a cycle ahead.
     - records r117 (literal port -0.819 ns placed at 90 MHz before repair)
       and r119 (sign-off of both grades)
   * - DR-14
     - The half-cycle read from a buffer bank towards the code tables gets
       5.556 ns at 90 MHz against 6.25 ns and had +0.33 to +0.52 ns at ss in
       earlier releases. The packer path has no cycle to spare at 7.
     - high
     - That class is closed first, with no cycle added: the bank select
       runs in two stages, one for each gap of two banks, and the read
       data buffers are fixed beside their pins before repair.
     - records r117 (+0.013 ns at 90 MHz on release 1.3's RTL laid out at
       90 MHz) and r119
   * - DR-15
     - The locked pending row ``*`` would let the product ``henc`` list any
       item, so the product's unchanged limits would not be held.
     - medium
     - Of ``henc``, ``signoff/pending`` may list only an item that the
       locked bench makes unanswerable (a new mutant survivor). Every other
       item of ``henc`` passes.
     - release run r119 (``signoff/pending``)
   * - DR-16
     - With the top-level bench locked, a mutant that survives restructured
       RTL has no test in the bench that the sign-off counts, and two new
       survivors would fail the mutant check.
     - medium
     - Such a survivor gets a test in a unit bench or an extra bench that
       catches it, and is listed with that reason.
     - mutant check of release run r119; the unit benches
   * - DR-17
     - The plan kept release 1.3's clock group aim of 16.5 mW, met by 3 uW,
       while registers were to be added at about 2.5 uW each. It would fail
       on a change that the locked 85.0 mW goal already judges.
     - medium
     - The clock group is reported against r115's 16.50 mW. The locked
       power goals (85.0 mW at 80 MHz, 95.6 mW at 90 MHz) are the bar.
     - power of both grades in release run r119
   * - R13-1
     - Skew missed. Release run r115 gives ``clk`` skew 0.499 ns at ss
       against the release's aim of 0.33 ns, after eleven tree variants
       (record r114). At 11.111 ns the skew costs more.
     - medium
     - The release record gives the launch and capture arrivals of the
       worst 90 MHz setup and hold paths, and the tree changes only where
       those show the skew costing a path.
     - release record r119 (arrivals of the worst paths of each grade)
   * - R13-2
     - Constant registers left to synthesis. Synthesis of release 1.3 keeps
       36 registers of ``u_canon.next_code`` that release 1.2's synthesis
       removed as constant, with that unit's RTL unchanged, and the worst
       80 MHz setup paths (+0.295 ns) end at them.
     - medium
     - Release 1.2's synthesis had removed the bits as unused, not as
       constant: bits of an entry at and above its length reach no field,
       which only a bounded proof shows, and its outcome moved with
       unrelated edits. Each entry now holds as many bits as its length, and
       a check bound into the unit on every run of ``make bench`` and of the
       engine's unit bench keeps a full-width copy of each entry and fails
       on a code that needs a dropped bit.
     - ``make bench``, ``make units`` (the check was seen to fail on an
       entry one bit too narrow); register counts in record r118
   * - R13-3
     - A goal met by 3 uW. The clock group is 16.497 mW against the
       release's aim of 16.5 mW, and the clock tree stage's estimate runs
       0.5 to 0.6% under the sign-off, so any change to the tree can cross
       it.
     - low
     - The locked power goals are the bar. The clock group is reported
       beside them, and the stage's estimate is read with its known error.
     - power by group of both grades in release record r119
   * - R13-4
     - No spare beyond the count. The read data registers have exactly 12
       ``mux2``, 8 ``nand2``, 8 ``nor2``, 8 ``inv`` and 2 strong buffers
       within 150 um, so a metal-only change that uses one leaves the next
       short.
     - medium
     - Five sets and three strong buffers stand at the read data registers
       (at least 15, 10, 10, 10 and 3), and ``make spare-reach`` judges those
       figures.
     - ``make spare-reach`` in release run r119
   * - DR-18
     - The patch-tie rule of ``make spare-reach`` held every ``REVISION``
       patch tie to its low output in use and its high output free, so
       moving bit 0 for 0x00010401 would make it fail on the release
       layout, and ``make signoff`` with it.
     - high
     - The rule takes the expected patch value from the patched
       ``REVISION`` (the bench's ``HENC_REVISION_VALUE``): for each bit the
       output of its value is in use and the other is free. ``make
       spare-reach-refusal`` runs the rule on release 1.4's layout, whose
       tie was not moved, and passes only when it fails on bit 0 alone.
     - ``make spare-reach`` and ``make spare-reach-refusal`` in release
       run r124
   * - DR-19
     - Nets routed again. Release 1.2.1 routed 69 nets for 43 changed ones
       (r110), 26 of them unchanged nets whose met1 lay over a used
       spare's output, and its ECO report timed only the product's
       constraints.
     - medium
     - The ECO routes the changed and new nets, the nets whose met1 or
       vias cover a used spare's output or the moved tie output, and, on
       a second attempt where the first leaves markers, the nets within
       3 um of those markers. It lists every net routed again
       (``routed_nets.txt``), and ``make eco-report`` times each one, each
       used spare and the changed paths at 12.5 and 11.111 ns, at ss and
       ff, in each mode.
     - records r123 and r124
   * - DR-20
     - Spare figures. The plan gave ``bus1`` 21 ``mux2``, 14 ``nand2``,
       14 ``nor2``, 14 ``inv`` and 4 strong buffers, which are the free
       spares within 150 um of the worst read data register in two
       clusters; ``bus1`` alone holds 15, 10, 10, 10 and 3. With
       ``STATUS`` on the ``ID`` side of the local select, eleven more bits
       would need clearing.
     - medium
     - The gates were counted on release 1.4's netlist before the patch
       was written. Synthesis builds the local select from two nets (the
       decode of index 3 for patch bits 0, 1 and 6, and a ``REVISION``
       read for the other bits), and both are steered to the ``REVISION``
       side for index 12, so only bits 0, 10 and 16 change. The change
       takes nine ``bus1`` gates (five ``mux2``, two ``nor2``, one
       ``inv``, one ``a21oi``), each within 75.4 um of its pins, and
       ``make spare-reach`` replays release 1.2.1's 23 gates on the
       spares left.
     - ``eco/status.tcl``; ``make spare-reach`` in release run r124
   * - DR-21
     - Bench copies' paths. ``tb/henc_tb.sv`` and the control unit bench
       include ``tb/henc_revision.svh`` from the project root, so a
       patched copy would still read 0x00010400; the control unit bench's
       runner names ``rtl/``, and its error loop starts at 0x030.
     - low
     - The bench patch points the copies' include and the runner at the
       patched copies under ``build/eco/src`` and moves 0x030 out of every
       unmapped list (0x038 takes its place in the top-level list, which
       keeps eight addresses with 0x034).
     - ``eco/status_bench.patch``; ``make eco-bench``, ``make eco-units``
   * - R14-1
     - A margin set by a repair target. The half-cycle read at 90 MHz came
       out at +0.005 to +0.041 ns on layouts that differed only in the
       tree's choices, and reaches +0.258 ns in r119 because the routed
       repair aims at 0.25 ns. A reroute beside it can take that back.
     - medium
     - The ECO routes again only the nets that it lists, and the release
       record gives the half-cycle read's slack on the ECO layout beside
       r119's. The edit lists the nets over each chosen spare's output, so
       that such a net is seen before the route. The floorplan document says what a later layout release
       would change so that the margin comes from the floorplan or the
       tree rather than from the repair.
     - record r124 (+0.227 ns at 90 MHz against r119's +0.258 ns, the 31 ps
       lost to one read bus net routed again); floorplan document,
       Half-cycle read margin
   * - R14-2
     - Restructured units without a committed proof. Release 1.4 rebuilt
       the intake (the literal pins kept off the beat counter, end timer and
       bank guard, 10 registers fewer) and the canonical code unit (entries
       of their own length, sums selected late, counts taken at the walk's
       start) for timing alone, and only identical bench logs and reasoning
       showed them equal to release 1.3's units. A change that the benches
       do not reach passes unseen: a bank guard one count too long passed
       every bench until the intake unit bench's window was tightened
       (record r118). Mutant 106 (``init_busy``
       held at 1 in the load of entry 3) rested on the argument that
       ``init_index`` is never 3 outside the walk.
     - medium
     - Committed proofs against release 1.3's units, read from commit
       245f102. ``make intake-proof`` proves every output of the intake
       equal from reset, unbounded, with resets of two edges or more
       (``smp_count`` outside reset), and ``make intake-equiv`` proves every
       output but ``smp_count`` under resets of any length by the
       equivalence checker. ``make canon-proof`` proves every field of the
       canonical code unit taken outside a walk equal, unbounded, with the
       counts held through the walk. ``make canon-index-proof`` proves by
       k-induction that ``init_index`` is never 3 outside the walk and that
       mutant 106 changes no field. Each fails on a planted change. That
       the engine holds the counts through the walk is checked in the bench
       only.
     - ``make intake-proof canon-proof canon-index-proof intake-equiv`` in
       run r121
   * - R14-3
     - A cycle figure that moves with the period. The bench gives a
       sustained header latency of 781 cycles at 12.5 ns and 778 at
       11.111 ns, on a synchronous core whose limits are counted in
       cycles, and the cause was not known.
     - low
     - None in the design. The bench draws its blocks from one random
       stream after resets timed in ns, so each period codes other
       literals under the same seed. With the same literals every port is
       the same in every cycle at 11.111, 12.0, 12.5 and 13.0 ns. The
       latency page gives the cause, and a figure is compared only with
       one of the same period or on replayed draws
       (``scripts/trace_period.py``).
     - record r122 (775 at all four periods with the bench reseeded
       before its blocks, 781 at all four on the draws of the 12.5 ns run)
   * - DR-22
     - A write that the master never sent. In the reviewed change the bus
       slave's state was cleared two ``hclk`` edges after ``hresetn`` fell,
       by a plain synchronizer, so a write whose data phase the reset cut
       was still launched at the end of that phase, with the data that a
       master in reset drives (undefined in AHB-Lite), and ``MODE`` could
       take a value that software never wrote.
     - high
     - The slave's state keeps its asynchronous bus reset, and from release
       1.6 the reset level gates the write launch ahead of that clear, so a
       write whose first data cycle the reset cuts is dropped. The write
       data is taken in every cycle without an open request, so the request
       toggle alone decides at the launch edge, and a write whose launch
       meets the fall goes out whole or not at all.
     - ``make units`` (control unit bench, bus reset in each cycle of a
       transfer)
   * - DR-23
     - The first transfer after ``hresetn``. A master whose own flops leave
       reset at the first ``hclk`` edge after the rise can start a transfer
       that the slave, released at the second edge, does not take.
     - low
     - None in the design. The interface's Resets section has required
       since release 1.0 that the first address phase starts at the second
       ``hclk`` rising edge after the rise, like a master whose reset
       passes through an equal synchronizer, and release 1.5 keeps every
       rule of that section.
     - bench runs ``bus_reset`` and ``both_reset``, control unit bench
       (first access after each reset)
   * - DR-24
     - An answer near the fall of ``rst_n``. With the core end cleared two
       ``clk`` edges after the fall, the core can answer a waiting request
       with the values that the reset has set, and the acknowledge could
       meet the bus side's copy of the core reset in the same ``hclk``
       cycle.
     - low
     - The acknowledge passes three ``hclk`` stages and the core reset two,
       so without metastability the acknowledge arrives at least one edge
       later, and in the slave's state machine the core reset wins when
       both are seen at once, so the transfer gets ERROR. The specification
       (Resets of the register handshake) states it. Only metastability in both first stages,
       resolving opposite ways, could bring them into one cycle, and the
       priority still gives ERROR.
     - bench run ``core_reset``, control unit bench (core reset in each
       cycle of a transfer)
   * - DR-25
     - ``hresetn`` alone from an unknown state. The request toggle and its
       fields no longer take the bus reset, so before the first ``rst_n``
       a bus reset alone can leave an open request of unknown content that
       the core then applies.
     - low
     - The interface states that ``MODE``, the counters and the handshake
       hold known values only once ``rst_n`` has been asserted, and that
       ``hresetn`` alone does not set them. Every run of the testbench starts in both
       resets.
     - bench run ``random_start``
   * - DR-26
     - A held address phase taken in a bus reset. Release 1.5 cleared the
       slave's state to IDLE asynchronously and decoded an address phase
       whenever the state read IDLE. A master held a ``CLEAR`` write's
       address phase behind a waiting ``MODE`` write, ``hresetn`` fell
       50 ps before the second ``hclk`` edge after the ``MODE`` address
       phase, and the master's ``HTRANS`` went IDLE 50 ps after that edge.
       The slave took the ``CLEAR`` in reset, its request fields loaded it
       while the ``MODE`` request was open, and the core cleared the
       counters with the ``MODE`` write's data.
     - high
     - The synchronized bus reset gates the address decode and the write
       launch through two named gates (``u_start_gate``,
       ``u_launch_gate``) that the reset tree feeds from its root, ahead of
       every flop that it clears. ``make reset-trees`` checks the order at
       ss and ff with the SDC's derates.
     - ``make units`` (held address phase bench, which reads the counters
       cleared on release 1.5's slave); ``make reset-trees``; ``make
       reset-hold-refusal``
   * - DR-27
     - A core read launched with an earlier transfer's fields. With the
       decode gated by the reset level, a level falling at the ``hclk`` edge
       that takes a core read's address phase reaches the request toggle
       and the fields' enables at different instants. The toggle could
       launch the read while the fields kept the previous write's index and
       write flag, so the core cleared the counters again after a
       ``CLEAR``, or wrote ``MODE`` with the ``HWDATA`` then on the bus.
     - high
     - The fields follow every address phase while no request is open and
       hold through a write's first data cycle (``write_held``), so the
       request toggle is the only flop whose capture the reset level
       decides.
     - ``make units`` (tear bench on a copy of the slave whose toggle sees
       the decode 80 ps late)
   * - DR-28
     - The order that the change relies on was left to synthesis and the
       router. The reset level entered the decode through whatever gates
       synthesis built, the reset tree balanced those gates with the reset
       pins, and the report read only the release edge without derates, so
       a gate reached after the state's clear, or one that synthesis
       merged away, would not be seen.
     - medium
     - The level meets each path in a gate of its own
       (``henc_reset_gate``), whose hierarchy synthesis keeps, so that it
       stays one cell that no other logic is merged into. The tree hangs every
       load that is not a flop on its root buffer. The report finds the
       gates by name, fails on any other set, and holds their latest
       assertion-edge arrival to the earliest at the tree's reset pins
       with the SDC's derates.
     - ``make reset-trees`` at each grade; ``make reset-hold-refusal``
       (gates hung on a last-level buffer, refused)
   * - DR-29
     - The interface's Resets table said that a waiting write takes effect
       whole or not at all and that one whose data phase the reset cuts is
       dropped. A core register write always has a wait state, so its whole
       wait is part of its data phase, and the two statements disagree.
     - low
     - The table names the cycle: a write cut in the first cycle of its
       data phase is dropped, one cut in a later wait state takes effect,
       and a fall at the edge between lets the request toggle alone decide.
     - held address phase bench (``MODE`` old in the A+1 row, new in the
       A+2 to A+4 rows)
   * - DR-30
     - The layout could not build the bus reset tree. The placement stage
       found a tree's root as the mux2 that the synchronizer's second stage
       feeds, and synthesis of the changed slave built the bus
       synchronizer's test mode select as an ``a222oi`` and an inverter, so
       the stage stopped. An instantiated mux2 cell would have fixed the
       select, but the sign-off's mutant proofs cut instantiated cells out,
       which turns the core reset into a free input of every proof and left
       an equivalent mutant of the merge undecided.
     - medium
     - Synthesis keeps the hierarchy of the reset synchronizers, and the
       tree builder and the report take as the root the one cell inside a
       synchronizer, not a flop, whose output leaves it, whatever its kind.
     - placement stage of every layout run; ``make reset-trees``
   * - DR-31
     - ``u_launch_gate`` changes no outcome in zero-delay simulation. The
       state's clear already stops a write's launch, and a copy without the
       gate passes every bench, so a mutant of it would survive.
     - low
     - Kept. It makes the write launch follow the reset level itself, which
       reaches it ahead of every reset pin, where without it the launch
       would wait for the state's clear-to-output and decode. The rule then
       holds for the launch as for the decode. A surviving mutant of it is
       listed with this reason.
     - ``make reset-trees`` (its arrival is checked with the start gate's)
   * - DR-32
     - Gaps in the reset tree report. A flop that took a reset level as
       data was counted neither as a gate nor as a reset pin, and was
       averaged into the insertion delays. Only the late verdict had been
       seen to fail, and the refusal ran in no target. The margin charged
       the shared path to the select twice.
     - low
     - A flop may take a reset level as data only when named
       (``u_control.u_core_state.stage1``); insertion figures cover reset
       pins alone. ``make reset-hold-refusal`` runs three bad inputs (gates
       on a leaf, a gate missing from the list, no flop named) in ``make
       ci``. The gates' delay is taken from the select's late arrival and
       the reset pins' from its early arrival.
     - ``make ci`` (``reset-trees-placed``, ``reset-hold-refusal``)
