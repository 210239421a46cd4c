r112 Two timers, two hold figures
=================================

On release 1.2.1's layout (final DEF SHA-1 b0522e41baa5) ``make
eco-report`` gave the worst hold of ``clk`` at ff as +0.099 ns, on
``scan_in[1]`` into ``u_sequencer.job_method_q[0][1]``, where the sign-off
of release run r110 gives +0.110 ns on the register path into
``u_engine.u_header.map_hold[2][11]``. This record finds the cause, and
brings every project report that gives a slack to the sign-off's set-up of
a corner. All sessions ran at 4 threads on the read-only layouts and
sign-off folders of r110 (release 1.2.1) and r106 (release 1.2), with the
outputs in this worktree's build folder.

How the sign-off times a corner
-------------------------------

The sign-off's work scripts time each mode and corner in a session of its
own, with that corner's cell Liberty and the kit's typical SRAM view. They
read the corner's SPEF before the constraints and again after them, set
``::clock_tree_built``, propagate every clock and take the derates from the
SDC itself (0.95 and 1.05, 0.90 and 1.10 on the SRAM, as its
``effective.sdc`` shows). The ECO report loads ss and ff into one session,
reads the SDC first and each corner's SPEF after it with ``-corner``.

Experiments
-----------

Each session below reads the same layout and the sign-off's SPEF of r110
and times the functional mode at ff. The reference register is the one the
SDC's ``at_mean_arrival`` gave every ``clk`` port, with its early arrival
at ff.

.. list-table:: Hold of ``clk`` at ff on release 1.2.1 (ns)
   :header-rows: 1

   * - timer, corners, parasitics
     - reference register of ``clk`` (arrival)
     - ``scan_in[1]`` to ``job_method_q[0][1]``
     - worst of ``clk``
   * - router, ss and ff, SPEF after the SDC (the ECO report)
     - ``u_presort.list[10][11]`` (1.4563)
     - +0.0994
     - +0.0994
   * - sign-off's timer, ss and ff, SPEF after the SDC
     - ``u_presort.list[10][11]`` (1.4562)
     - +0.0994
     - +0.0994
   * - router, ff alone, SPEF after the SDC
     - ``u_header.g_map[5].bits1[0]`` (1.4855)
     - +0.1286
     - +0.1103
   * - router, ss and ff, SPEF before and after the SDC
     - ``u_merge.g_run[15].g_slot[1].word[19]`` (1.4796)
     - +0.1228
     - +0.1103
   * - router, ff alone, SPEF before and after the SDC
     - ``u_merge.g_run[2].g_slot[1].word[15]`` (1.4819)
     - +0.1251
     - +0.1103
   * - sign-off's timer, ff alone, SPEF before and after the SDC
     - ``u_header.g_entry[5].chunk[0]`` (1.4820)
     - +0.1252
     - +0.1103
   * - sign-off of r110
     - ``u_header.g_entry[5].chunk[0]``
     - +0.1252
     - +0.1103
   * - router, ff alone, reference set to ``u_presort.list[10][11]``
     - (1.4563)
     - +0.0994
     - +0.0994
   * - router, ss and ff, reference set to the sign-off's
     - (1.4819)
     - +0.1250
     - +0.1103

The last session on the sign-off's timer used plain ``read_sdc``, no
analysis type, no path divider and no recovery or gated clock switches,
and still gives the sign-off's figures to the last digit, so none of the
sign-off's extras matter here. The SPEF's divider is ``/``, the timer's
default.

Cause
-----

The SDC's ``at_mean_arrival`` gives each port delay a reference register,
the one whose largest distance from its corner's mean clock arrival, over
every corner of the session, is least, on the wires that are loaded when
the SDC is read. The ECO report loaded two corners and no wires, and so
referred every core port to ``u_presort.list[10][11]``, whose clock reaches
it at ff 25.7 ps before the sign-off's reference. Every ``clk`` port's
minimum input delay starts 25.7 ps earlier, and ``scan_in[1]`` loses as much
hold (+0.1252 to +0.0994 ns), which puts it below the register path that
the sign-off reports. Either fault alone moves the pick. The ff delays
themselves are not taken from ss: with the reference set by hand, both
corners and one give the same +0.1250 ns, and the register path is +0.1103
ns in every session. Neither the derate, the SPEF's divider nor
``read_spef -corner`` plays a part. The SDC read before the wires also
gives read data bit 6 its +0.758 ns of setup at ss in the ECO report of
r110, where the sign-off gives +0.753 ns. There ``hclk`` takes
``u_control.u_core_state.stage1`` as reference, whose clock arrives 6 ps
before that of the sign-off's ``u_control.u_slave.ahb_hrdata[27]``, with
one corner or two. With the SDC read after the wires, it gives +0.7525 ns.

Fix
---

``flow/eco_report.tcl`` leaves the project with the ECO and is not changed.
The new ``flow/corner_session.tcl`` sets up one corner as the sign-off
does: the corner's Liberty, the layout, the sign-off's SPEF, the SDC with
the tree built, propagated clocks and the SPEF again. A session of ff
alone on it gives +0.1103 ns for ``clk`` and +0.1251 ns for ``scan_in[1]``
on release 1.2.1 (sign-off +0.1103 and +0.1252). The reports below now use it,
each recipe in ``flow/backend.mk`` running one session a corner, and each
session prints one line of what it set up, such as::

   sram pins: timed by the router at ff_n40C_1v95 alone on the sign-off's parasitics .../ff_n40C_1v95.spef and constraints/henc_func.sdc, set up as the sign-off sets up a corner, and the sign-off's own figures are the ones judged

- ``make sram-pins`` (``flow/sram_pins.tcl``) times ss and ff apart with
  the functional constraints in place of the flow's, which free
  ``scan_en``, and lists setup and hold at every port gate at both corners.
  The loads are read at ss.
- ``make reset-trees`` (``flow/reset_report.tcl``) reads the sign-off's
  SPEF in place of its own extraction and adds the worst recovery and
  removal through each tree's mux. ``make reset-trees-placed`` also takes
  one corner a session, with ideal clocks.
- ``make clock-tree`` runs ``flow/clock_report.tcl`` at ss and ff and
  ``flow/clock_slew.tcl`` at ss, tt and ff, one session each, judging the
  slew limits at tt. The clock and final stages still run the clock report
  with both corners on placement estimates, and its line says so.
- ``flow/views.tcl``, ``flow/view_arrivals.tcl`` and
  ``flow/time_views.tcl`` already took one corner a session. Their lines now
  say what they read. ``views.tcl``'s slacks are the timing model's, since
  its constraints leave out the port drivers.

Release 1.2 before and after
----------------------------

``make sram-pins clock-tree reset-trees`` ran on release 1.2's final
database with ``CHECK_SIGNOFF_DIR`` set to r106's sign-off, first with the
scripts before the change and then after it (25 s for the three), and
``make views views-check`` ran on the same layout (5.5 minutes).

.. list-table:: Release 1.2 (ns)
   :header-rows: 1

   * - figure
     - sign-off (r106)
     - before
     - after
   * - port gates, worst enable setup at ss
     - +2.916
     - +2.915
     - +2.915
   * - port gates, worst enable hold at ff
     - +0.648
     - +0.648
     - +0.650
   * - port gates, largest gap of one gate's setup at ss
     -
     - -1.290 (``code_table1``)
     - +0.004
   * - port gates, largest gap of one gate's hold at ff
     -
     - -0.054 (``table_cache``)
     - +0.004
   * - recovery at ss, core reset tree
     - +7.312
     - not reported
     - +7.311
   * - removal at ff, tree of ``u_control.u_bus_reset_core``
     - +0.242
     - not reported
     - +0.242
   * - core reset tree at ss (min, mean, max)
     -
     - 2.944, 3.195, 3.418
     - 2.849, 3.110, 3.314
   * - clock arrivals, tree slew, SRAM input slew and read pin load
     -
     - r106's
     - the same to the last digit
   * - hand-off views, ``views-check`` at ss and ff
     - +0.417, +0.110
     - +0.4174, +0.1101
     - the same, with the constraints, arrivals and Liberty views byte for
       byte

Before, the worst gate slacks matched the sign-off, but single gates did
not. The flow's constraints time ``scan_en`` paths at the functional clock,
against the reference register of two corners, which took 1.29 ns off a
code table gate's setup and 54 ps off a table cache gate's hold. The clock
arrivals match the sign-off's own within 2.7 ps at ss and 0.2 ps at ff,
before and after.
The reset tree delays moved by 0.1 ns at ss with the sign-off's SPEF.

What is left
------------

The router's timer, set up exactly as the sign-off's, still differs from
it. Of release 1.2's 22,200 or so endpoints at ss and ff, half lie within
0.3 ps, the port gates and reset pins within 4 ps at the judged corners and
21 ps at the others, and a few register paths by up to 0.11 ns at ss and
0.03 ns at ff. One of them runs through a chain of full adders, two of
whose carries the router times 45 ps slower than the sign-off. Port paths
differ by up to 0.23 ns, because the SDC's arrival procedures take another
branch in the router and pick another reference register there
(``u_engine.u_header.map_current[24]`` at ss against the sign-off's
``u_engine.u_builder.u_merge.g_node[7].u_node.head_entry[19]``). The
reports give no port path slack, and their lines say the router timed
them. Only the sign-off's figures are judged.

The layout stages' own slacks (placement, global route, clock tree, route
and the final stage) still come from sessions of both corners on wire
estimates and were not changed, because their scripts are inputs of the
stage stamps. The reports were not rerun on release 1.2.1 beyond the
sessions above, and the shift mode is not timed by ``sram-pins``, since
the sign-off lists no slack at the port gates' enables there.
``reset-trees-placed`` was run by hand on release 1.2's placed database,
where the tree delays equal the old report's. The checks were seen to fail
on a missing SPEF, an input slew limit of 0.1 ns (23 pins over) and a clock
pin slew limit of 100 ps (89 pins over). No CI test runs these reports,
which need a routed layout and the parasitics of its sign-off.
