r98 Clock gates for the power target of release 1.1
===================================================

The new builder of record r96 took the workload's power from 111.7 to
110.7 mW, 0.8% less, against the 5% that release 1.1 aims at. The power
report of that sign-off shows why. The ten SRAMs take 70.9 mW in both
releases (their Liberty's internal power and the 4 mW each that the
specification counts for the drop), so the 5% must come from the 40 mW of
logic. Of that, 17.0 mW went to the clock tree and 15.5 mW to flip-flops,
and 2,872 flip-flops that hold their value through an enable were clocked in
every cycle. The largest groups were the two presence maps (512 flip-flops,
1.9 mW), the builder's tree (depth, window and rank limit, 335), the merge's
run counters (288) and the presort's run lengths (96).

Commit 2129df2 puts those groups behind clock gates of the existing wrapper,
with enables that are true in every cycle where a register of the group can
change: the tree's step registers from the start to the last step, each
merge run's counters on that run's grant, push or pop, the presort's run
writer while it writes, and each presence row on a sample in that row or the
clear. The registers keep their enables. A review of the change worked
every group cycle by cycle and in simulation against the ungated copy, and
found no difference (design review rows R8-6 and R8-7). The same layout
carries the closed mouths of record r96 (commit 751ec7a).

.. list-table:: Whole sign-off of commit aaf6a77 (r96) against commit 2129df2 (r98)
   :header-rows: 1

   * - figure
     - aaf6a77
     - 2129df2
   * - power on the workload (estimate)
     - 110.7 mW
     - 104.4 mW
   * - clock tree, flip-flops, other logic
     - 17.0, 15.5, 7.3 mW
     - 15.7, 10.9, 6.9 mW
   * - synthesized cells (registers)
     - 36,280 (9,232)
     - 36,848 (9,229)
   * - clock gates in synthesis
     - 158
     - 208
   * - setup at ss, hold at ff
     - +0.314, +0.098 ns
     - +0.231, +0.116 ns
   * - electrical at ss
     - 6 pins over 0.75 ns
     - met
   * - clock-pin slew at tt, port skew
     - 106.8 ps, 0.151 ns
     - 110.0 ps, 0.131 ns
   * - mutants (survivors)
     - 27 of 30, 19 of 20 (10, 11, 24, 105)
     - 27 of 30, 19 of 20 (9, 10, 24, 105)

The sign-off of 2129df2 passed every check but the record, whose figures
moved as expected. The power is 6.5% under release 1.0.1's 111.7 mW. The
survivors are the same four changes as in record r97 under new numbers.
Among the project's checks, only the floorplan check failed, on the outline
area, because it derived the outline from the current netlist, whose scan
cells fill about 40% of the area clear of macros in the frozen die. Commit
a25339e holds the outline to the netlist of its freeze instead.

The gates cost cells. Synthesis gave 568 more, of which 50 are the gates,
while the area grew by only 0.1% (2,287,914 to 2,289,878 um2 with the
macros). Synthesis meets the clock with a few picoseconds to spare in both
builds and optimizes for area, and the new clock gates move its view of
which paths are late, so it maps the same logic into more and smaller cells
across the engine (the scorer grew by 77 cells and the header by 32 without
a change to their RTL). That puts the count over the 36,500 that release 1.1
aims at. Leaving out groups of gates did not bring it back.

.. list-table:: Synthesized cells with the macros, by the gates kept
   :header-rows: 1

   * - RTL
     - cells
     - power target
   * - aaf6a77, no new gates
     - 36,290
     - missed (0.8% less, r96)
   * - 2129df2, all gates
     - 36,858
     - met (6.5% less)
   * - 2129df2 without the merge's run gates
     - 36,626
     - not laid out
   * - 2129df2 without the presence row gates
     - 36,770
     - not laid out

The last two were synthesized only, since their count already misses the
target. Without the presence rows the power would fall by about 2.6 mW less
(their flip-flops and their share of the leaf buffers), which misses 5%.
So the gates stay, and this RTL met the power target while it missed the
cell target by about 1%. The release layout then kept the presort apart in
synthesis so that placement could pad its cells (record r99), and that
synthesis gives 36,397 standard cells, under the target.

Not run here: the layout of the two partial variants, and a synthesis that
optimizes the cell count rather than area, which no setting of the flow
asks for.
