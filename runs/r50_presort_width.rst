r50 Presort width against cell count
====================================

The builder accepted only presort widths of 8, 16 and 32. It now takes every
width from 8 to 32 (commit cbaf915): the network keeps the compare layers of
the next power of two and drops each compare that reaches past its last
port, runs are packed back to back in the scratch memory, and a short last
run is filled with end keys. Width 16 is unchanged cycle for cycle, and the
engine unit bench passes at all 25 widths.

Each width was synthesized once at the slow corner, with two threads, from a
copy of that commit with the engine's default width edited. Slack is the
synthesis estimate, not layout timing.

.. list-table::
   :header-rows: 1

   * - width
     - builder cells
     - design cells
     - registers
     - slack (ns)
     - choice on a flat block (cycles from load start)
   * - 8
     - 22,551
     - 45,448
     - 12,420
     - 0.14
     - 773
   * - 11
     - 21,111
     - 43,825
     - 11,703
     - 0.01
     -
   * - 12
     - 20,168
     - 42,985
     - 11,429
     - 0.009
     - 769
   * - 16
     - 18,825
     - 41,400
     - 10,795
     - 0.04
     - 762
   * - 20
     - 23,207
     - 45,785
     - 11,781
     - 0.01
     - 763
   * - 24
     - 24,625
     - 47,242
     - 12,027
     - 0.001
     - 764
   * - 32
     - 29,331
     - 52,027
     - 12,689
     - 0.005
     - 762

Width 16 gives the fewest cells, so it stays the setting. No width brings the
design near the planned 37,000 cells: the first synthesis (r01) gave 53,717
and width 16 now gives 41,400. The builder is 18,825 cells against the plan's
14,000, because the merge keeps the heads of every run in flip-flops and the
presort network holds a full compare-exchange stage per register layer. The
latest choice over every unit run and width was 819 cycles (width 9), against
the budget of 870.

Not checked: layout timing at widths other than 16, where a constant multiply
joins the merge's scratch read address.
