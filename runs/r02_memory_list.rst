r02 A withdrawn SRAM stops the build
====================================

The memory list set-up (``make kit``) copies the kit's SRAM views into
``build/flow/kit/sram`` without the withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8``
and the flow reads only that copy. To show that an instance of the withdrawn
shape fails the build, a copy of the SRAM wrapper of commit 0d22f88 was made
under ``build/flow/withdrawn`` with the macro replaced by the 512x32 shape and
its address widened by one bit. ``make synth`` on that copy stopped with an
error at line 29 of ``build/flow/withdrawn/rtl/henc_sram.sv``, because
synthesis found no module of the name ``sky130_sram_2kbyte_1rw1r_32x512_8``.
Make then failed on the rule of ``build/flow/withdrawn/1_synth.v`` (line 78 of
the Makefile) with error 1.

A second try put the withdrawn master into a copy of the synthesized netlist
for ``u_buffer.buf_bank0.u_macro`` and ran the layout survey on it. The
survey stopped with an error at the link, because no LEF master
``sky130_sram_2kbyte_1rw1r_32x512_8`` was found for that instance.

Both copies stayed under ``build/flow`` and were not committed. The sign-off
run, which reads its own views, was not part of this test.
