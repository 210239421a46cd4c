r75 Withdrawn memory case in the landing checks
===============================================

The technology set-up (``make kit``) copies the kit's SRAM views without the
withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8``, so that an instance of it
fails the build. Until now nothing on every landing showed that, and
synthesis did not read the list at all. It was given the views of the one
256x32 shape by name, so an instance of the withdrawn shape stopped it for
want of a model (record r02) whatever the list held. A memory list that
kept the withdrawn shape would have passed unnoticed.

Synthesis now reads the list's memories (``memory_list.txt``) and takes the
Liberty view, LEF and model of each, so that a shape off the list is unknown
to it. The design's synthesized netlist is unchanged by this: the netlist of
the frozen RTL written with the list (three shapes) and the one written
before with the single shape are byte for byte the same, 40,980 cells.

``tests/cases/withdrawn_memory.sv`` instantiates the withdrawn shape alone.
``make memory-case`` synthesizes the design first, then synthesizes the case
against the same list, and passes only when that stops with the message
for an unknown module that names the withdrawn shape. It runs in ``make
ci`` before the placement checks and takes about one second once the
design's netlist is built (45 s on 2 threads otherwise).

::

   memory case: synthesis of tests/cases/withdrawn_memory.sv against build/flow/kit/sram/memory_list.txt
   memory case: synthesis stopped on sky130_sram_2kbyte_1rw1r_32x512_8 as an unknown module
   memory case: PASS, the design synthesizes and the case stops on sky130_sram_2kbyte_1rw1r_32x512_8

Bad inputs
----------

The withdrawn list in ``scripts/memory_list.py`` was emptied by hand in the
work tree (``WITHDRAWN = ()``), and the target was run once with a kit copy
and a design build of their own (``make memory-case
KIT=/var/cache/wt-handoff/bad/kit BUILD=/var/cache/wt-handoff/bad/henc``).
The script kept all four shapes, the design synthesized as before, and the
case synthesized too, to a netlist with the withdrawn macro in it. The
target failed, and the script was then restored from the repository::

   memory list: 4 shapes in the kit, 4 kept
   memory case: synthesis of tests/cases/withdrawn_memory.sv against /var/cache/wt-handoff/bad/kit/sram/memory_list.txt
   memory case: FAIL, synthesis accepted sky130_sram_2kbyte_1rw1r_32x512_8
   make: *** [Makefile:213: memory-case] Error 1

Two more runs covered the target's other ways to fail. With the expected
message replaced by another one on the command line, it failed because
synthesis stopped without naming the shape. With the message empty, it
failed before synthesis.

.. list-table::
   :header-rows: 1

   * - memory list
     - design synthesis
     - case synthesis
     - ``make memory-case``
   * - withdrawn shape removed (the script as committed)
     - passes, 40,980 cells
     - stops on the unknown withdrawn shape
     - PASS
   * - withdrawn shape kept (bad input)
     - passes, 40,980 cells
     - passes, 3 cells with the withdrawn macro
     - FAIL

Not run
-------

The layout stages still read the 256x32 shape's views by name and were not
tried with the case. Record r02 showed that the layout survey stops at the
link on the withdrawn master. The sign-off reads its own views and was not
part of this run. The whole of ``make ci`` was not run, only this target.
