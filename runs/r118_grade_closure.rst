r118 Release 1.4: RTL changes and the layout at 90 MHz
=======================================================

Record r117 measured release 1.3 at 90 MHz and named the path classes. This
record follows the changes that took the design to 90 MHz on one layout,
the RTL first and then the layout runs, up to the commit of the release run
(record r119). Every slack is the sign-off's (``signoff run ... --only
timing``) at ss on the run's layout unless a row says otherwise, and every
figure on an SRAM path rests on the SRAM's typical-only model and is an
estimate.

RTL changes
-----------

None of the changes adds a cycle. The top-level bench passes every run at
12.5 and at 11.111 ns, the unit benches pass, the latencies stay 781, 721,
930 and 959 cycles with 1,024 a block on the RTL and on the synthesized
netlist, and the sign-off's bench, coverage and mutant checks pass on the
RTL with all four changes (``signoff run signoff/henc.toml --only
lock,design,bench,coverage,mutants``). The cells and registers are the
synthesis counts (FLOW-040, against the product's layout constraints) of
the RTL at each commit, one after the other. Between syntheses of RTL that
differs in one unit the other units move by a few hundred cells, so only
the register counts compare closely.

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - cells
     - registers
     - path class it serves
   * - release 1.3's RTL with ``REVISION`` 0x00010400
     - de9c981
     - 37,415
     - 9,249
     -
   * - buffer read select in two stages, one for each gap of two banks
     - 9c0bfc2
     - 36,671
     - 9,232
     - half-cycle read towards the code tables
   * - intake: the literal pins kept off the beat counter, end timer and
       bank guard
     - 3b5dee7
     - 36,480
     - 9,219
     - literal port
   * - canonical code entries of their own length, sums selected late,
       counts taken at the walk's start, expander counts cut to what the
       walk reads (R13-2)
     - 091bf12
     - 36,829
     - 9,164
     - cached lengths into ``u_canon.next_code``
   * - packer lookup: the held half-word joins the read bus through an OR
     - aad5b23
     - 36,281
     - 9,164
     - half-cycle read towards the code tables

The intake loses 10 registers (the beat counter is rebuilt from the
registered beat), and the canonical code unit and the expander 55: the
entries keep 66 bits where synthesis of release 1.3 kept 121, and the
expander's counts 54 where it kept 90. Release 1.2's synthesis had removed
the bits of ``next_code`` above each entry's length as unused, which only a
bounded proof of synthesis shows, and six syntheses of the same unit
removed between 11 and 47 of them. The power of each change alone was not
measured. The release's power is in record r119.

Checks added with the changes, each seen to fail on a bad input:

- ``tb/unit/canon_reach_check.sv``, bound into ``henc_canon`` by ``make
  bench`` and by the engine's unit bench, keeps a full-width copy of every
  entry and fails on a code that needs a dropped bit, on an entry that
  differs from its copy, and on a count that moves during the walk. It
  failed on a copy of the unit with entry 8 one bit short, on one extra
  code of length 5 and on a count changed after the walk's start. The
  runners fail when the check reports no code.
- ``buffer_word_idle`` in ``tb/unit/sram_read_check.sv``, run by ``make
  sram-reads``, counts every second slot of a buffer word (115,101 over the
  twelve runs) and fails on a read bus that is not zero in one. It failed
  on a copy of the buffer whose select never clears (``read bus 0x4f4f4f54
  in a second slot``).

Unit bench changes:

- ``tb/unit/henc_intake_tb.sv``: the bank guard now loads from the
  registered first beat, one cycle later and one count lower, a change of
  the unit's cycle timing by design. The window that explains a first
  beat's wait now starts at the first beat before it and allows exactly the
  interface's 5 cycles, where it allowed 6 from the last ending beat. A
  change of the new bank guard that loaded one count too many, so that a
  first beat waited 6 cycles, passed every bench before; it now fails at
  seeds 1 to 3, and release 1.3's and release 1.4's intake pass. The
  stimuli and the other checks are unchanged.
- ``scripts/run_unit_engine.sh`` compiles the reach check into the engine's
  unit bench and fails a run in which it reported no code. The engine's
  unit bench itself is unchanged.

The sign-off's design check refuses a bench file that binds into a unit,
so neither bound check runs in the sign-off's bench runs, and the locked
top-level bench is unchanged.

The mutant check of the RTL with all four changes passes (27 of 30 and 19
of 20). Its survivors are 9, 10, 25 and 108 of the earlier releases' kinds
and 106 in ``henc_canon``: ``init_busy`` held at 1 in the load of entry 3.
When the walk is idle, ``init_index`` is 2 after a reset and 12 after a
walk, never 3, so the changed term is never true outside the walk. No test
can tell it apart, none was added, and the RTL was not changed for it.

Layout runs
-----------

Each run below is a whole layout of the RTL of its row built against the
90 MHz layout constraints, timed by the sign-off in the 90 MHz grade, and
for some rows also in the product's. Power is the sign-off's on the
workload at tt.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and layout change
     - setup 90 MHz
     - setup 80 MHz
     - hold
     - power 80 / 90 MHz mW
     - own checks
   * - a
     - release 1.3's RTL, synthesis and layout at 90 MHz
     - +0.013
     - +0.707
     - +0.073
     -
     - one read pin at 30.44 fF (its buffer moved 90 um)
   * - b
     - select in two stages, read buffers fixed before repair
     - +0.042
     - +0.737
     - +0.097
     - 85.43 / 96.02
     - code_table1's port 1 clock 26 ps after the latest register
   * - x1
     - b, synthesis against the product's layout constraints
     - +0.106
     - +0.801
     - +0.080
     - 84.39 /
     - four relay inputs of the code tables' read ports at 167 to 171 ps
       at tt
   * - x2
     - b, wide tree nets held to the whole slew target
     -
     -
     -
     - 85.10 /
     - not run
   * - c
     - intake; the far relays' wires on a rule of twice the width and
       spacing
     - -0.065
     -
     - +0.105
     -
     - relay inputs at 168 ps at tt
   * - e
     - canonical code, OR in the lookup, three repeaters on the far relays
     - +0.005
     - +0.700
     - +0.121
     - 83.33 / 93.66
     - pass
   * - f
     - e, buffer banks aimed early and code tables late in their range
     - +0.041
     - +0.735
     - +0.115
     - 83.38 / 93.72
     - ``code_table1``'s port 0 clock 5 ps before the earliest register
       at ff
   * - g
     - f, only the code tables' read ports aimed late
     - +0.007
     -
     - +0.116
     - / 93.73
     - rule spacing: 8 met2 spacings under the relays' wide rule
   * - h
     - g without the relays' wide rule, routed repair to 0.25 ns of setup
     - +0.258
     - +0.952
     - +0.121
     - 83.42 / 93.77
     - pass (worst tree pin 131.4 ps at tt, rule spacing 0 pairs)

Synthesis against 11.111 ns (run b) sped up paths that placement at 90 MHz
met anyway: the workload took 1.04 mW more at 80 MHz than with the same RTL
mapped against the product's constraints (x1), 85.43 against 84.39 mW, over
the product's goal of 85.0 mW, and setup at 90 MHz came out 0.06 ns lower.
Of the difference, 0.87 mW was the clock group (17.37 against 16.55 mW),
whose tree nets took 3 pF more wire, and the rest buffers and logic. The
layout has since been built against the grade's constraints with synthesis
against the product's (``SYNTH_SDC``).

The far read ports of the code tables take their clock through a relay, a
drive buffer and repeaters from a feed near the root, about 2,100 um from
their gates, since the registers' range of arrivals is early in the east.
Two repeaters about 710 um apart left their inputs at 167 to 171 ps at tt
on the sign-off's wires, against 150 ps (runs x1, x3 with the tune's guard
back at 0.05 ns, c). A rule of twice the spacing took 4 ps off, twice the
width and spacing none measurable (168 ps), and a bound of 560 um between
repeaters on the feeds left the code tables' clocks 0.13 to 0.17 ns after
the latest register at the clock tree stage. Three repeaters bring the
worst pin inside the trees to 127.9 ps at tt (run e). The wide rule was
then dropped (run h), since the router left 8 met2 spacings under it on one
relay and it no longer served the slew.

Half-cycle read and the clock tree (R13-1)
------------------------------------------

In every run the worst setup path at 90 MHz was the read of a buffer bank
after the falling edge into a code table's port 1 address. The clock
arrivals at its two ends, from the path reports (``scripts/path_summary.py``):

.. list-table::
   :header-rows: 1

   * - run
     - slack ns
     - start
     - end
     - clock at start ns
     - clock at end ns
   * - e
     - +0.005
     - ``buf_bank0``
     - ``code_table0``
     - 3.658
     - 3.310
   * - f
     - +0.041
     - ``buf_bank1``
     - ``code_table0``
     - 3.658
     - 3.361
   * - g
     - +0.007
     - ``buf_bank1``
     - ``code_table0``
     - 3.658
     - 3.361

The skew between the two SRAM clocks takes 0.30 to 0.35 ns from that path,
less the common path's pessimism. The tree's tune now aims the buffer
banks' port 0 clocks at the early end of the registers' range and the code
tables' port 1 clocks at the late end. It picks its feeds on the clock tree
stage's estimates, which the routed wires move by up to 0.2 ns, and the
path's slack stayed within +0.005 to +0.041 ns over runs e to g. The two
select stages and the OR took about 0.3 ns of logic off the path, and the
routed wire from the north row's gap to the code tables, about 1.4 mm with
its repeaters and the address pins' drivers, takes the rest.

The routed repair aimed at 0.05 ns of setup on the router's own timer, and
that timer gave the half-cycle read 0.15 ns more than the sign-off (run g:
+0.16 against +0.007 ns), so repair stopped with weak repeaters on the wire
from the gap to the code tables. Aimed at 0.25 ns (run h), repair
strengthened them, and the path came to +0.258 ns at the sign-off for
0.04 mW on the workload at 90 MHz. Fewer than 40 endpoints stood within
0.5 ns at the sign-off before it. Run h is the layout of the release run
r119 (the same final DEF, SHA-1 56fbee606095).

.. list-table:: Clock arrivals on the worst 90 MHz setup path of run h
   :header-rows: 1

   * - slack ns
     - start
     - end
     - clock at start ns
     - clock at end ns
   * - +0.258
     - ``buf_bank0``
     - ``code_table1``
     - 3.623
     - 3.331
