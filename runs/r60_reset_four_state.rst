r60 Four-state reset simulation
===============================

The top-level testbench checks the reset values of the control outputs only
in two states, where every register starts at 0 or at a drawn value. The new
testbench (``tb/reset_four_state_tb.sv``, run by ``make reset-sim``) starts
the RTL of commit e6e607a in four states, with every register, both reset
pins and the SRAM contents unknown. It then asserts ``rst_n`` and ``hresetn``
1 ns in, holds them for their minimum lengths (16 rising edges of ``clk``
and 10 of ``hclk``, from Resets in the interface document), and releases
each between edges. Both clocks run at the bench's rates (``clk`` 12.5 ns,
``hclk`` 20 ns) with every input quiet (``out_ready`` high, no literal, no
bus transfer, ``scan_en`` and ``test_mode`` low).

A reset ends at the second rising edge of its clock after the pin rises.
From the falling edge after that edge on, the testbench samples
``lit_ready``, ``out_valid`` and ``out_last`` on every ``clk`` cycle, and
``ahb_hreadyout`` and ``ahb_hresp`` on every ``hclk`` cycle, and fails on
any value that is not 0 or 1.

Result
------

The design passes. A probe at 5 us read ``xxxxxxxx`` from words 0 and 255 of
buffer bank 0, so the SRAM contents stay unknown during the run.

::

   200000: rst_n released after 16 clk cycles
   203300: hresetn released after 10 hclk cycles
   218750: core reset ended
   233300: bus reset ended
   400 clk and 249 hclk cycles sampled, 0 unknown values
   RESET FOUR-STATE PASS

Bad inputs
----------

Three copies of the RTL, each with one reset taken out, were kept under
``build/reset_sim/`` and run with ``RTL_FILES`` pointing at them.

.. list-table::
   :header-rows: 1

   * - reset removed
     - result
     - unknown samples
   * - ``out_valid`` in the packer's output stage
     - FAIL
     - 1 (``out_valid is x`` at 225,000 ps, the first sample)
   * - ``lit_ready`` in the intake
     - PASS
     - 0
   * - the bus slave's ``state``
     - PASS
     - 0

The check fails on the first copy, since ``out_valid`` is unknown at the
first sample after the core reset ends. It becomes known one cycle later,
because the skid entry and the push are reset and ``out_ready`` is high.

The other two registers are reloaded on every edge. ``lit_ready`` takes
the next value from logic that is reset. An unknown slave state matches no
item of its ``case`` statement, so the ``default`` branch sets the next
state to ``IDLE``. Both settle during the reset itself, before the first
sample, and the check cannot see a missing reset of that kind in the RTL. A
gate-level run, in which the state decode would carry the unknown value,
was not made.

Not checked
-----------

Only the release of both resets together from the unknown start was run.
A reset of one side alone, a reset during traffic, and ``test_mode`` high
were not simulated in four states. ``out_data`` and ``ahb_hrdata`` are not
sampled, because only the control outputs must be known.
