r103 Release 1.1.1
==================

Commit 91c0316 adds the check of the clock rule's spacing to the ECO's
final views session (record r101) and runs the ECO's three refusals in
``make signoff``. The release run took a clean clone of that commit and ran
``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in it, then
``make views views-check THREADS=8`` and ``make eco-latency``. ``make
signoff`` took 37 minutes, and the views and the latency runs 5 more.
``runs/r103_release.txt`` and ``runs/r103_release_1_1.txt`` have the
reports' lines.

The layouts are the same as those of the release run r102, byte for byte in
their final DEFs and netlists: release 1.1 rebuilt (SHA-1 3203eb9a9b92,
that of r100) and the ECO's (51e0395a14ba, netlist 55dde879f3b4). Every
figure of both sign-off reports is the same as in r102 but the RTL
simulation's run time, and ``runs/signoff.csv`` came out unchanged, so the
tables of record r102 (the ECO's goals, power by group, the five worst
paths of each mode, clock insertion delay and skew at ss and ff, the worst
pins inside the clock trees) hold for this run as well.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - verdict
   * - ``signoff/henc.toml``
     - release 1.1, rebuilt
     - ``SIGNOFF PASS henc: 29 passed`` (frozen, rebuilt, levels, faults
       and record not applicable)
   * - ``signoff/henc_eco.toml``
     - release 1.1.1, the ECO's
     - ``SIGNOFF PASS henc_eco: 30 passed`` (rebuilt, levels, faults and
       record not applicable)

The ECO's stage found 8 routed nets against the 7 nets with the clock rule
and no wire under the rule's spacing. The project's own checks pass on the
ECO's layout with r102's figures: the floorplan and scan check, scan shift,
four-state reset of the patched RTL, reset trees (core spread 1.901 ns at
ss), clock tree (118.8 ps at tt, worst pin inside the trees 0.433 ns at
ss), SRAM pins (0.150 ns, 9.24 fF), the equivalence of the folded netlist
with the patched RTL, and the three refusals of the ECO's edit. The views
pass and give the sign-off's slack at every corner in both modes, and
``make eco-latency`` gives 781, 721, 930 and 959 cycles and 1,024 a block on
the patched RTL and the ECO's netlist.

A second whole sign-off of the ECO's layout of this run, without
``--record`` and against the recorded figures (r104, 15 minutes), gives
``SIGNOFF PASS henc_eco: 31 passed``, the record check passing all 20 of its
figures.
