r131 Release 1.6, second release run: a chain end and the read data spares
==========================================================================

The second release run of release 1.6 was ``make signoff THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit
d75b776 (reset gates and selects kept by hierarchy, the top-level bench's
held address phase rows, finer SRAM clock relays; record r130). The
sign-off of the 80 MHz product failed one group:

::

  FAIL  crossings    9 of 10 items passed, 105 s
          fail synchroniser/u_control.u_regs.ack: u_control.u_regs.ack to u_control.u_slave.u_ack_sync.stage1: stage 2 of 3 (u_control.u_slave.u_ack_sync.q) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_control.u_slave.ack_seen

Every other group passed, the mutant check among them (26 of 30 and 18
of 20; survivors 10, 11, 25, 30, 106 and 108, mutant 23 set aside). The 90
MHz grade failed the same item alone. Of the project's checks that ran
after both sign-offs, one failed:

::

  spare-reach: FAIL (11 read data registers short of mux2, 11 read data registers short of nand2, 11 read data registers short of nor2, 11 read data registers short of inv, 11 read data registers short of strong buffer, 1 replay gates without a spare)
    read data, mux2 within 150 um                  3 left, 0 used (need 15)  u_control.u_slave.ahb_hrdata[0]$_DFFE_PN0P_          11

Causes
------

The scan stitch orders each clock's flops in bands across the die and
moves a synchronizer's first stage off a chain's end. On this placement the
last flop of the ``hclk`` chain was ``u_ack_sync.q``, the second of the
acknowledge's three stages (the third is ``ack_seen``), so its output also
drove ``scan_out[8]``. Release 1.5's placement had ended the chain
elsewhere.

Global placement had pulled the control unit about 370 um west towards the
sources of its statistics events: the median x of its cells was 848 um in
release 1.5 (r128) and 477 um here. Its read data registers are pulled
both ways, by their pins under the bus gap at x = 852 to 907 um and by the
registers that feed them, and 21 of the 32 followed the unit west. The 32
stood between x = 541 and 862 um, where release 1.5's stood within 804 to
893 um, so the spare cluster ``bus1``, placed at their centre, was out of
reach of the eleven farthest.

Fixes
-----

The stitch takes a list of patterns for the stages ahead of a
synchronizer's last (``SCAN_INNER_STAGES``: every ``stage1`` and
``u_control.u_slave.u_ack_sync.q``) and moves the last flop of a chain that
matches none of them to the chain's end. The floorplan and scan check reads
the same list: it fails on this run's placed design (``chain 8 end:
u_control.u_slave.u_ack_sync.q``) and passes on the new placement, whose
chain 8 ends on ``u_control.u_slave.req_wdata[0]`` (commit 32706da).

The floorplan gives ``u_control`` a region of its own, a square on the
centre strip's south edge centred over the bus pins and sized at the
regions' density, which the placement stage dissolves once the spare
clusters and patch ties stand, as it does the packer's (commit b63d532). On
the development build of that commit the read data registers stand within
x = 790 to 929 um and ``make spare-reach`` passes (the 23 replayed gates
within 60.7 um, the patch ties within 8.2 um of their registers).

The other project checks of this run passed. Its figures are not carried
into the release, whose layout differs in the scan chain end and the
control unit's place.
