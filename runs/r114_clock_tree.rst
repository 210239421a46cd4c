r114 Clock tree of release 1.3
==============================

Release 1.3 asks for a leaner clock tree than release 1.2's (design review
row R11-1): the clock group at most 16.5 mW on the workload (19.26 in
r106), ``clk`` insertion delay at most 3.6 ns at ss (4.256) and skew at most
0.33 ns at ss (0.391), with the slew limits of release 1.2. Record r113
split r106's clock power by kind. The leaf buffers and their splits took
10.6 mW, the clock gates and their copies 3.9 mW (almost all of it the
copies' own power, since their clock pins switch in every cycle), and the
splits of slow tree nets 5.3 mW. The insertion delay came from the trunk:
the clock enters at the west edge, and at 300 um between tree cells the
builder took four levels to reach the middle of the strip and eleven in all.

Every variant below was judged at the clock tree stage, on the first
placement of release 1.3 (commit 9fc6ce2's RTL, placement of ac6ab2e), with
``make clock-power`` (placement wires, typical corner, the enable activity
of r106's workload run) and the clock report of the stage. Figures are
estimates of the stage; the sign-off's extracted wires added about 0.2 ns of
insertion delay and 0.05 ns of skew to release 1.2's tree, and its clock
power came within 0.5% of the estimate (record r113).

.. list-table:: Clock tree variants at the clock tree stage (clk at ss, estimates)
   :header-rows: 1

   * - variant
     - gate copies
     - leaf buffers
     - levels
     - mean ns
     - skew ns
     - clock mW
   * - release 1.2's settings (copies by halving, 8 registers within
       60 um; 300 um between cells; the builder's cells)
     - 1,510
     - 613
     - 11
     - 3.766
     - 0.368
     - 18.36
   * - A: copies packed from the west, 8 within 60 um
     - 1,087
     - 712
     - 12
     - 4.460
     - 0.513
     - 16.75
   * - D: packed, 8 within 40 um
     - 1,522
     - 490
     - 10
     - 3.780
     - 0.369
     - 19.33
   * - E: packed, 6 within 60 um
     - 1,201
     - 573
     - 12
     - 4.105
     - 0.365
     - 16.79
   * - F: A with 450 um between cells
     - 1,087
     - 704
     - 10
     - 3.639
     - 0.599
     - 16.65
   * - G: F with clkbuf_16 trunk
     - 1,087
     - 617
     - 9
     - 3.071
     - 0.553
     - 17.54
   * - I: G with 0.15 ns at the registers
     - 1,087
     - 764
     - 10
     - 3.318
     - 0.374
     - 18.68
   * - K: I without splits (105 tree nets over 0.18 ns at ss)
     - 1,087
     - 764
     - 10
     - 3.602
     - 0.248
     - not judged
   * - Y2: G with at most 12 sinks a leaf
     - 1,087
     - 465
     - 9
     - 3.313
     - 0.367
     - 17.00
   * - Y3: G with at most 10 sinks a leaf
     - 1,087
     - 575
     - 9
     - 3.056
     - 0.414
     - 16.51
   * - B4: Y3 with early leaves given smaller or delay cells
     - 1,087
     - 577
     - 9
     - 3.066
     - 0.413
     - 16.34

Packing the copies (A) saves 1.6 mW, because 423 fewer copies each take a
4 fF clock pin and about 2.3 uW of their own. Full copies drive eight
registers with slower edges (up to 229 ps at ss), so the gated branches
arrive later, and the builder delayed the rest to match: one level more and
0.7 ns more insertion delay. Longer steps between tree cells with a
clkbuf_16 trunk (G) took the tree from twelve levels to nine and the mean
arrival from 4.46 to 3.07 ns. Bounding a leaf to ten sinks (Y3) kept the
leaves within what a clkbuf_16 drives and took the power to 16.5 mW.

Skew stayed between 0.37 and 0.60 ns in every variant that meets the slew
limit. The split of slow tree nets (release 1.2's answer to 0.18 ns at ss
inside the trees) speeds up the branches it touches; without it (K) the
skew falls to 0.25 ns, but 105 tree nets stay over 0.18 ns at ss, which the
specification's 150 ps at tt does not allow. Tighter slews at the registers
(I, M), the builder's bound on skew (H), a share of each cell's load limit
and a slew aim for the tree changed nothing or raised the skew. Smaller and
delay cells on the early leaves (B4) saved 0.18 mW but did not move the
earliest registers, which sit behind single-register copies.

Three whole sign-offs were run on layouts built in ``build/henc`` from the
first placement, each without ``--record``, so that each failed only on
release 1.2's recorded figures:

.. list-table:: Sign-offs before the release run (ss unless named)
   :header-rows: 1

   * - run
     - clock tree
     - power mW
     - clock mW
     - insertion ns
     - skew ns
     - project checks
   * - r114a
     - Y3
     - 84.47
     - 16.58
     - 3.182
     - 0.444
     - ``make clock-tree`` fails: 8 clock pins over 135 ps at tt, behind
       full gate copies (140.7 ps at worst)
   * - r114b
     - Y3, gate copies over the target split
     - 84.43
     - 16.515
     - 3.185
     - 0.436
     - ``make clock-tree`` fails: 15 leaf inputs on one fan-out net at
       179 ps at tt, its routed wire 681 um; ``make final-equiv`` gives no
       answer, the split copies not folded
   * - r114c
     - r114b, wide nets held to 95% of the target, early leaves smaller
     - 84.40
     - 16.499
     - 3.196
     - 0.504
     - ``make final-check`` fails: the chain trace stops at clock delay
       buffers; the leaf pass had also slowed hclk's leaves (hclk skew
       0.652 ns)

Each failure was fixed in the flow or the check before the release run: a
gate copy over the target is split like a tree buffer (r114a), a tree net
that drives eight tree cells or more is held to 95% of the target and the
folded equivalence folds split copies (r114b), and the leaf pass leaves
hclk alone while the floorplan check traces through clock delay buffers
(r114c). The settings of r114c with those fixes are the flow's from commit
245f102 on; the sign-off's figures of the layout built with them are in
the release record.

What was not tried: a tree built region by region from the floorplan, and
gates that drive a buffered subtree behind a single copy, both of which
change the builder's balancing behind gates and need more than one more
round.
