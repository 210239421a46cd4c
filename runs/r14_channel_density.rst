r14 A density cap on the channels fails placement
=================================================

r13 left channels A and B about half and three fifths full of cells (11.8
and 17.7 rows of cells along the die in 23.8 and 28.9 rows), while the south
centre had routing to spare. r14 tried to move cells out of the channels with
partial placement blockages over the full length of channels A and B, each
allowing at most 40% cell density, on the netlist and settings of r13.

Placement stopped with an error at its own legality check. The check that
cells are placed in rows failed on 4,279 cells, and all 4,279 were fixed cells
under a placement blockage, the first of them ``TAP_TAPCELL_ROW_155_1_1014``.

The checker treats the partial blockages as hard ones for the fixed taps
inside them. Timing was also far worse before that point: repair of setup
left 133 ends failing. The density cap was dropped and no setting of it was
committed; a cap would need the taps kept out of the blocked area, which the
tap rule forbids in a channel.
