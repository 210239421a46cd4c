r08 Early sign-off on the placed design
=======================================

``signoff run --early`` was run on the DEF of r06 with a draft configuration
kept under ``build/flow`` (the project's own configuration was not written
yet). It names the functional and shift constraints as the two modes, the
run-time SRAM LEF under ``[[macro]]``, the SRAM address and mask pins under
``[[timing.macro_pin]]`` and the scan ports under ``[[inserted]]``.

The first try failed the ``sdc`` group only::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
   no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at ss_100C_1v60)
   fail driver/func: clk, hclk, hresetn and 10 more: driven by
   sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
   fail input_delay/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 41 more: ...

The locked limits give the scan ports budgets in shift only and the
functional ports in the functional mode only, and give no driver for the
clocks, resets and test inputs. A second try dropped those delays, drivers
and loads from the constraints; it then failed ``constrained`` on the ports
left without a delay, so the constraints stayed as they were. The third try
added, in the draft configuration only, the entries that the limits leave
out: the scan ports in ``func`` at 40% of their clock, the functional ports
in ``shift`` at 40% of the shift period, and a ``sky130_fd_sc_hd__buf_4``
driver for ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en`` and
``test_mode``. It passed::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PARTIAL henc (not signed off)

An early run judges no slack, no legal placement beyond the taps, and no
clock latency, so these passes say nothing of the routed design.

The same entries now stand in ``signoff/henc.toml``. ``make early`` on the
DEF of r12 with that configuration gave the same five passes (lock,
placement, constrained, sdc, exceptions) and SIGNOFF PARTIAL.
