r127 Release 1.5, second release run: one pin over the slew limit
=================================================================

The second release run of release 1.5 was ``make signoff THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit
fc1594a, which places the ``REVISION`` patch ties again after the placement
stage's setup repair (record r126). The sign-off of the 80 MHz product
failed its electrical check, and the run was stopped there:

::

  FAIL  electrical   17 of 19 items passed, 165 s
          fail slew/func/ss_100C_1v60: 1 pins over; worst hold60814/A 0.8408 ns (at most 0.75)
          fail slew/shift/ss_100C_1v60: 1 pins over; worst hold60814/A 0.8408 ns (at most 0.75)

Every other check of the group that had ended passed, slack included.

Cause
-----

``hold60814`` (``dlygate4sd2_1``) is a hold delay cell in front of the
feed buffer of ``build_scratch``'s ``din0[28]`` driver, in the gap between
``hist_bank1`` and ``build_scratch`` at (1334.9, 432.5) um. Its input net
``net47080`` is driven by a ``buf_12`` in the centre strip at
(760.4, 620.2) um. The router led the net down the gap east of
``buf_bank3`` to the strip between the south macro row and the die's edge,
along it and up the gap beside ``build_scratch``, about 1.5 mm of met3 and
met4 for a Manhattan distance of 763 um. The ECO stage's repair on the
slow corner's wires had found 35 pins at or over the flow's 0.65 ns limit,
and undid both of its rounds because they cost up to 0.86 ns of setup, so
the slew fixes went with them. The router's extraction gave the pin
0.749 ns, the sign-off's 0.841 ns.

Fix
---

The ECO stage now extracts the slow corner's wires after strengthening the
SRAM pin cells, and gives every load over 0.70 ns on a wire of 400 um or
more a ``buf_8`` halfway between its driver and itself, then routes the
touched nets again (commit 4097e69). On the development build it split
seven wires, among them ``hold60814/A``, and ``signoff run
signoff/henc90.toml --only slack,electrical`` passes with setup +0.113 ns
and hold +0.082 ns at 90 MHz.

The 0.70 ns threshold on the router's extraction holds the sign-off's
0.75 ns only while the two extractions differ by less than about 7%; on
this pin they differed by 12%, and the repair's own 0.65 ns limit is what
keeps the other pins clear.
