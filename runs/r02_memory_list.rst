r02 A withdrawn SRAM stops the build
====================================

The memory list set-up (``make kit``) copies the kit's SRAM views into
``build/flow/kit/sram`` without the withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8``
and the flow reads only that copy. To show that an instance of the withdrawn
shape fails the build, a copy of the SRAM wrapper of commit 0d22f88 was made
under ``build/flow/withdrawn`` with the macro replaced by the 512x32 shape and
its address widened by one bit. ``make synth`` on that copy stopped::

   ERROR: [SV-001] build/flow/withdrawn/rtl/henc_sram.sv:29: there is no module,
   interface, program or primitive 'sky130_sram_2kbyte_1rw1r_32x512_8'
   make: *** [Makefile:78: build/flow/withdrawn/1_synth.v] Error 1

A second try put the withdrawn master into a copy of the synthesized netlist
for ``u_buffer.buf_bank0.u_macro`` and ran the layout survey on it, which
stopped at the link::

   [ERROR ORD-2013] instance u_buffer.buf_bank0.u_macro LEF master
   sky130_sram_2kbyte_1rw1r_32x512_8 not found.

Both copies stayed under ``build/flow`` and were not committed. The sign-off
run, which reads its own views, was not part of this test.
