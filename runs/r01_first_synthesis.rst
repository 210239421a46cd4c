r01 First synthesis of the full design
======================================

The first synthesis of the full design (commit ece7920, ``PRESORT_WIDTH`` at
its default of 16) was run with ``make synth``. It gave 53,717 cells, 11,153 of
them registers, and 2,409,975.2 um2 with the ten SRAMs (502,850 um2 of
standard cells). The synthesis estimate met the 12.50 ns clock with 0.01 ns
to spare.

To see where the size lies, the same RTL was built once more with every unit
kept apart, and with ``PRESORT_WIDTH`` set to 8 and to 32 in a copy of the
RTL under ``build/flow`` (the top has no such parameter, so it cannot be set
from the command line).

.. list-table:: Cells by unit at ``PRESORT_WIDTH`` = 16
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - builder (presort 10,018, merge 12,723, tree 5,572, canonical codes 2,525)
     - 31,358
     - 14,000
   * - packer with the output queue
     - 6,833
     - 6,500
   * - scorer
     - 4,407
     - 4,000
   * - histogram
     - 3,270
     - 2,500
   * - header source
     - 3,152
     -
   * - bus slave, registers and statistics
     - 1,390
     - 3,000
   * - other units
     - 3,045
     - 5,900

.. list-table:: Cells against ``PRESORT_WIDTH``
   :header-rows: 1

   * - ``PRESORT_WIDTH``
     - cells
     - registers
   * - 8
     - 60,715
     - 12,492
   * - 16
     - 53,717
     - 11,153
   * - 32
     - 64,918
     - 13,424

No width in the accepted range comes near 37,000 cells, and 16 gives the
fewest. The builder's merge and presort make up most of the excess. The
counts include the buffers that synthesis adds, and the per-unit table comes
from a build that kept the units apart, whose total (53,455) differs a little
from the flat one.
