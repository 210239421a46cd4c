r132 Release 1.6, third release run: one tree net over the clock slew limit
===========================================================================

The third release run of release 1.6 was ``make signoff THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit
b63d532, which ends no scan chain on a synchronizer stage ahead of its last
and gives the control unit a region over the bus pins (record r131). It
took 50 min 46 s. Both sign-offs passed:

::

  SIGNOFF PASS henc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS henc90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +1.034 ns at 80 MHz and +0.339 ns at 90 MHz (the half-cycle
read from ``buf_bank1`` to ``code_table0``, an estimate on the SRAM's
typical-only model), hold +0.083 ns, 83.60 and 93.96 mW, and the mutant
check at 26 of 30 and 18 of 20 (mutant 23 set aside). Every project check
passed but one, the clock tree's slew:

::

  clock slew tt_025C_1v80 tree: worst 153.6 ps at clkbuf_3_1_0_clk/A
  clock slew: 7 pins inside the trees over 150 ps at tt_025C_1v80
  Error: clock_slew.tcl, 101 clock slew: pins over the limit

Cause
-----

The seven pins are the loads of one net, ``clknet_2_0_0_clk_split1``: two
tree buffers 400 um from the net's ``clkbuf_16`` driver and five SRAM clock
relays beside it (``build_scratch``'s port 0, ``table_cache``'s,
``hist_bank0``'s and both code tables' port 1). The SRAM clock tune hangs a
relay on a net one to three levels up the tree when that brings the pin's
clock nearer the registers' range, and allowed the net's slew to reach
0.24 ns at ss on placement estimates. The net read 0.203 ns there, and
0.249 ns at ss and 153.6 ps at tt on the sign-off's extraction, whose wire
capacitance on it was 0.118 pF against the estimate's 0.087 pF. The
relays' own pins add only 2 to 4 fF each, but the tree's splitting of slow
nets runs before the tune's second pass, which put them there.

Fix
---

The tune holds each feed to the tree's own target, ``CTS_MAX_SLEW``
(0.18 ns at ss), so that a net that the split of slow nets left within it
stays within it (commit e34ac7e). Three relays moved to other nets, and
the net reads 0.184 ns on the estimates. A lower limit of 0.22 ns left the
tune's choices as they were, since the net read 0.203 ns on the estimates.
On the development build of e34ac7e the trees' worst pin is 138.1 ps at tt
(``make clock-tree`` on the parasitics of ``signoff run
signoff/henc90.toml --only parasitics,slack,electrical``), that run passes
with setup +0.206 ns and hold +0.100 ns at 90 MHz, and the reset trees,
SRAM pins and spare reach pass. The worst path at 90 MHz is then the
literal port (``lit_data[5]`` to ``u_intake.data_q[5]``, +0.206 ns, where
the block has 3.0 ns of the period), and the half-cycle read has +0.277 ns
(+0.339 ns in this run), since the code tables' port 1 clocks, which the
tune aims late, now come from other nets.
