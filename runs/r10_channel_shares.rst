r10 and r11 Sharing the channel height again
============================================

r06 left channel A with 187 signals at its worst cut against 93 tracks,
channel B with 301 against 113 and channel S with 70 against 35, and almost
nothing in the east margin of the middle row. Two runs on the RTL of commit
31cd64e (41,369 cells) tried sharing the height and width out again from
those counts.

* r10 took both the channels and the gaps from the r06 counts, with the cell
  rows that r06 measured in each channel (A 11, B 18, S 4) and no gap or
  margin under 16 um.
* r11 kept the r06 gaps but went back to the r05 counts for the channels,
  and let the south row stand on its full share of channel S.

.. list-table::
   :header-rows: 1

   * - run
     - channels A, B, S (um)
     - middle row crossings
     - placed WNS (ns)
     - routed WNS, TNS (ns)
     - overflow
   * - r06 (commit 0d22f88)
     - 64.8, 78.6, 24.2
     - 794
     - +0.23
     - -0.80, -11.87
     - 49,913
   * - r10
     - 57.9, 85.5, 24.2
     - 564
     - +0.29
     - -0.90, -28.25
     - 61,830
   * - r11
     - 64.8, 71.7, 31.1
     - 799
     - -0.11
     - -0.77, -12.41
     - 68,691

The wider gaps of r10 cut the signals through the middle row by a third, but
the channel that lost height overflowed by more than the other gained: in
r10 channel A carried 240 signals at one cut against 83 tracks. Both runs
routed worse than r06, so the settings went back to those of r06 (counts of
r05 for channels and gaps), and the least gap width of 16 um stayed. The
spread of these three runs, some 20% in overflow, is what moving height from
one channel to another can buy; the channels need about twice the height
that the outline leaves.
