r130 Release 1.6, first release run: the mutant draw at 24 of 30
================================================================

The first release run of release 1.6 was ``make signoff THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit
491b5d3, whose bus slave gates the address decode and the write launch with
the bus reset level through two instances of ``henc_reset_gate``, then an
instantiated ``and2_2`` kept through synthesis, and whose reset
synchronizers took their test mode select from an instantiated ``mux2_2``.
An earlier start at commit 0d6a1d0 was stopped after three minutes, in the
layout, when a review of the change showed that the request fields could
be torn from the request toggle (design review row DR-27). The sign-off of
the 80 MHz product passed every group but one, and the run was stopped
there:

::

  FAIL  mutants      1 of 2 items passed, 861 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
          note: survivor 23 (all): rtl/henc_merge_node.sv:35: '!both_end' stuck at 1, in the logic of u_engine.u_builder.u_merge.g_node[1].u_node.b_pop
          note: survivor 29 (all): rtl/henc_reset_gate.sv:9: u_control.u_slave.u_launch_gate.rst_n stuck at 1 at pin A of u_control.u_slave.u_start_gate.u_cell

The other survivors, 10, 11, 25 and 30, are release 1.5's.

Cause
-----

Mutant 23 lets merge node 1 pop its second input when both inputs hold the
end key. Every end key is 0xFFFFF, so with both at the end the first input
is taken and the mutant changes nothing. In release 1.5's run r128 the
sign-off set it aside by its own analysis in 3.2 s. Here the same analysis
(``mutants/proofs/spread23.log``) was still running when it was cut off. The
sign-off's proofs cut instantiated cells out of the design, and the
instantiated select of the core reset synchronizer made the core reset a
free input of the proof, which then has to hold under a reset in any cycle.
Mutant 29 holds the decode gate's reset input at 1. No run of the top-level
bench puts an address phase on the bus as the bus reset falls, so none saw
it. The control unit's held address phase bench does.

Fix
---

The reset level gate is an AND in RTL, and the synchronizer's select is
its conditional assignment again. Synthesis keeps the hierarchy of
``henc_reset_gate`` and ``henc_reset_sync``, so each gate stays one cell of
its own and each select is the one cell whose output leaves its
synchronizer, where the layout now finds the root of each reset tree
(commits 9b01743, f6faf25 and cc58da9). ``signoff run signoff/henc.toml
--only bench,mutants`` on that RTL passes: 26 of 30 caught, mutant 23 set
aside again, survivors 10, 11, 25 and 30. The top-level bench's
``bus_reset`` run now ends with four rows in which the master still holds
an address phase as the bus reset falls (commit 4a89da2). On a copy whose
decode gate ignores the reset, its held read row at the first data cycle
fails, so mutant 29 has a test in the bench that the sign-off counts.

The layout of the changed RTL then stopped at the clock tree stage's own
check: ``build_scratch``'s read port arrived at ff 1 ps before the
earliest register (1.260 against 1.261 ns). The relay choices of the SRAM
clock tune gained ``clkdlybuf4s18_2``, ``clkdlybuf4s25_1`` and
``clkdlybuf4s50_2``, the tune took ``clkdlybuf4s25_1`` for that port, which
then arrived at 1.278 ns, and the stage passed (commit d75b776).

Not checked in this run: the 90 MHz grade's sign-off and every project
check, which were not reached.
