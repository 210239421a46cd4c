r68 Test pins away from the crowded mouth
=========================================

In r64 about 40,000 of the router's 61,545 markers lay in the 150 um square
where channel B of column 1 opens into the centre, at the top of the south
row's gap 1-2. The test pins sat at the bottom of that gap, so the scan
enable tree, the nine scan inputs and the nine scan outputs started there
and climbed through it. The guides of r62e put 437 nets of repair buffers
through the square, among them the first levels of the scan enable tree
(``SCE`` pins of the builder's merge flops).

r68a moves the test pins under the south row's gap 3-4 (x 1,628 to 1,702
um), where no channel mouth is crowded, and routes to the end of detailed
routing with 5 threads. r68b also turns the macros so that their address
sides face away from the mouths, which needs R180 for ``build_scratch`` and
``code_table1``. r68c narrows channel S to 24.2 um to widen channel B to
85.5 um.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - markers when the router rested
     - in the channel B square
     - in the channel A square
   * - r64a
     - e94f4fd
     - none (r62e settings)
     - 59,144
     - not counted
     - not counted
   * - r64
     - 1a564d9
     - none (r62e settings)
     - 62,290
     - 40,446
     - 9,046
   * - r68a
     - e94f4fd
     - test pins under gap 3-4
     - 44,103
     - 20,194
     - 11,487
   * - r68b
     - e94f4fd
     - r68a and address sides turned away from the mouths
     - 53,230
     - 1,392 (50 um square)
     - about 17,600
   * - r68c
     - 1a564d9
     - r68a with channel S 24.2 um, channel B 85.5 um
     - 56,943
     - not counted
     - not counted
   * - r68d
     - 1a564d9
     - r68a
     - 44,103
     - 20,194
     - 11,487

The squares are x 450 to 600 um, y 400 to 550 um (channel B) and y 850 to
1,000 um (channel A). The frozen RTL routes exactly as the RTL before it
(r68d against r68a), since the builder's new reads synthesize to the same
cells there.

Moving the test pins halves the channel B square and cuts the total by 29%.
Turning the address sides away from channel B's mouth cleared that square
but put ``hist_bank0``'s port 1 address and clock corner on channel A's
mouth, which then took the markers, so r68b was dropped, and so was r68c.
The test pins stay under gap 3-4 (commit 7efc9aa). The route still does not
close: the two column 1 mouths hold 31,700 of the 44,103 markers.
