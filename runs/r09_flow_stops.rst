r09 The layout stages stop on broken inputs
===========================================

Each stop of the layout flow was seen to act once, on copies under
``build/flow/fail`` of the r06 databases and constraints, each with one
deliberate fault. The stage scripts and the log check were those of the
repository.

.. list-table::
   :header-rows: 1

   * - fault
     - where
     - what stopped it
   * - ``set_false_path -to [get_ports no_such_port]`` added to the layout constraints
     - constraints read on the placed design
     - log check, on a constraint that matches nothing (port ``no_such_port`` not found)
   * - ``hclk`` not created
     - constraints read on the placed design
     - log check, on 51 unclocked register or latch pins and 137 unconstrained endpoints
   * - ``hist_bank1`` placed over ``hist_bank0``
     - floorplan stage
     - macro placer, on ``u_engine.u_hist.hist_bank1.u_macro`` overlapping other macros
   * - ``hist_bank1`` turned R180
     - floorplan stage
     - ``macro: u_engine.u_hist.hist_bank1.u_macro is turned R180``
   * - ``vssd1`` of ``hist_bank0`` cut from its net
     - supply check on the floorplan database
     - ``pdn: u_engine.u_hist.hist_bank0.u_macro/vssd1 is unconnected``

The same constraints without the fault passed the log check on the placed
design. An overlap is caught by the macro placer itself before the stage's
own macro check runs.
