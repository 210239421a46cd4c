run,rtl,floorplan,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,ece7920,,synthesis,0.01,,,,,2409975,"first synthesis of the full design; 53717 cells, 11153 registers; slack is the synthesis estimate"
r02,0d22f88,,synthesis (failed as intended),,,,,,,"a wrapper that instantiates the withdrawn 512x32 shape stops synthesis and the layout survey"
r03,ece7920,plan budget,global route,-2.14,-257.63,0.28,395444,not run,2658786,"placed WNS +0.30; scan chains ordered across the whole die"
r04a,ece7920,builder and packer regions,global route,-1.78,-407.49,0.27,353534,not run,2634213,"placed WNS +0.15; same chain fault"
r04b,ece7920,engine split north and south,global route,-2.68,-385.34,0.38,518474,not run,2681352,"placed WNS +0.13; same chain fault"
r05a,ece7920,plan budget,global route,-0.72,-23.78,0.25,55625,not run,2583837,"chains fixed; placed WNS +0.27"
r05b,ece7920,builder and packer regions,global route,-1.12,-47.29,0.27,46676,not run,2582464,"chains fixed; placed WNS +0.26; chosen"
r05c,ece7920,packer north and engine south,global route,-1.05,-90.75,0.31,73843,not run,2587960,"chains fixed; placed WNS +0.29"
r06,0d22f88,channels and gaps from r05b counts,global route,-0.80,-11.87,0.35,49913,not run,2501205,"41838 cells; placed WNS +0.23, TNS 0"
r08,0d22f88,r06,early sign-off (partial),,,,,,,"lock, placement, constrained, sdc and exceptions pass with a draft configuration"
r10,31cd64e,channels and gaps from r06 counts,global route,-0.90,-28.25,0.27,61830,not run,2499816,"placed WNS +0.29; middle row crossings 564"
r11,31cd64e,r06 gaps and r05 channels,global route,-0.77,-12.41,0.27,68691,not run,2500067,"placed WNS -0.11"
r12,31cd64e,r06 settings,global route,-0.95,-17.77,0.27,56011,not run,2497004,"placed WNS +0.31, TNS 0; equivalence proved"
r13,31cd64e,heavier sides of middle and south rows to the centre,global route,-0.98,-12.98,0.27,52211,not run,2494755,"placed WNS +0.20, TNS 0; equivalence proved, early sign-off partial pass; current layout"
r14,31cd64e,r13 with channels A and B capped at 40% cell density,placement (failed),,,,,,,"the legality check took the 4279 taps under the partial blockages as misplaced; cap dropped"
r15,3aa124d,r13 settings from a clean clone,placement,-0.03,-0.04,0.26,,not run,2491736,"make place from a fresh clone of the repository; 41203 cells"
r40,31cd64e,r12,clock tree,0.86,0.00,0.10,,not run,2510353,"placement estimates, propagated clocks, slow and fast corners; clk skew 1.10 ns at slow; SRAM clock pins on the register tree's leaves; 495 hold buffers"
r41,31cd64e,r12,detailed route (does not close),0.66,0.00,0.10,61308,89180,2510637,"router rested after 7 minutes; 447 antenna nets; global routes -0.46/-4.17 setup and -0.17 hold; timing on placement estimates since the extractor refuses the shorts; overflow is the congestion report's sum"
r42,31cd64e,r12,sign-off (FAIL),0.03,0.00,-0.18,61308,20852,2493260,"whole sign-off on the r41 layout; fails routing, antenna, drc, lvs, hold, clock slew and port skew, electrical, record; setup met at every corner; area is cells and macros at sign-off"
r43,31cd64e,r13,clock tree (rejected),0.10,0.00,0.15,,not run,2514574,"slew aimed at 150 ps at ss, leaf clusters of 24, hold margin 0.15: register slew 293 ps unchanged, build_scratch clock pins 0.95 ns, 1049 hold buffers; not routed"
r30a,3aa124d,r13 settings,global route,-0.98,-15.94,0.26,54279,not run,2491736,"placed WNS -0.03; r13 settings; worst cuts read by unit"
r30b,3aa124d,r30a with banks 1 2 0 3,global route,-1.62,-79.68,0.26,62070,not run,2494234,"placed WNS +0.20; bank order alone"
r30c,3aa124d,regions for every unit,global route,-9.95,-2852.54,0.45,242034,not run,2504930,"placed WNS -6.85; engine boxed in the south; rejected"
r30d,3aa124d,scorer and cache boxed in the south,global route,-1.16,-51.17,0.27,103845,not run,2502154,"placed WNS +0.25; rejected"
r30e,c3a82a1,banks 1 2 0 3 and table cache MX and north strip 3.9 um,global route,-1.09,-14.48,0.27,51232,not run,2495021,"placed WNS +0.29"
r30f,c3a82a1,r30e with histogram banks MX,global route,-0.84,-9.30,0.27,51716,not run,2491929,"placed WNS +0.26"
r30g,c3a82a1,r30f with scorer boxed in channel B east,global route,-3.69,-147.31,0.27,112687,not run,2506946,"placed WNS +0.23; rejected"
r30h,c3a82a1,r30f at density 0.65,global route,-0.45,-2.11,0.31,48456,not run,2483015,"placed WNS +0.28; counts for the widths"
r30i,c3a82a1,r30f at density 0.75,global route,-0.78,-14.18,0.30,45509,not run,2488916,"placed WNS +0.23"
r30j,c3a82a1,r30h with widths from its routed counts,global route,-0.41,-3.22,0.36,32335,not run,2494500,"placed WNS +0.23"
r31a,c3a82a1 working copy,r13 settings,global route,-2.30,-113.86,0.26,54044,not run,2494963,"placed WNS +0.31; uncommitted builder RTL; 41390 cells"
r31b,c3a82a1 working copy,r30j settings,global route,-1.62,-55.47,0.38,41295,not run,2489144,"placed WNS +0.28; uncommitted builder RTL"
r31c,c3a82a1 working copy,r31b with the plan bank order,global route,-1.12,-28.95,0.30,33589,not run,2492717,"placed WNS +0.25; uncommitted builder RTL"
r31d,c3a82a1 working copy,histogram boxed in gap 1-2,placement (failed),,,,,,,"the placer stopped with the region 117% full; rejected"
r31e,c3a82a1 working copy,histogram boxed in gap 1-2 and channel B west,global route,-1.14,-71.81,0.34,75674,not run,2501912,"placed WNS +0.29; rejected"
r31f,c3a82a1 working copy,r31b at density 0.70,global route,-0.78,-16.51,0.36,34517,not run,2489997,"placed WNS +0.22; uncommitted builder RTL"
r31g,c3a82a1 working copy,r31f with the plan bank order,global route,-0.74,-4.26,0.37,31415,not run,2490335,"placed WNS +0.30; uncommitted builder RTL"
r31h,c3a82a1 working copy,r31g with histogram banks MY,global route,-1.06,-32.60,0.46,39163,not run,2489303,"placed WNS +0.35; uncommitted builder RTL"
r31i,c3a82a1 working copy,r31g with table cache R0,global route,-1.01,-13.73,0.30,40915,not run,2489751,"placed WNS +0.32; uncommitted builder RTL"
r31j,c3a82a1 working copy,r31g with the r05 widths,global route,-1.48,-44.60,0.27,51920,not run,2489842,"placed WNS +0.27; uncommitted builder RTL"
r32a,c3a82a1,r13 settings,global route,-1.30,-29.97,0.26,66419,not run,2493796,"placed WNS +0.24; before"
r32b,c3a82a1,committed settings,global route,-0.45,-3.54,0.37,30019,not run,2491704,"placed WNS +0.31; floorplan check passed; current settings"
r32c,c3a82a1,r32b with the plan bank order,global route,-0.59,-6.37,0.33,35267,not run,2490927,"placed WNS +0.26"
r32d,c3a82a1,r32c at density 0.65,global route,-0.42,-4.30,0.36,39547,not run,2494601,"placed WNS +0.26"
r32e,c3a82a1,r32c with histogram banks MY,global route,-0.83,-9.25,0.27,36089,not run,2490450,"placed WNS +0.26"
r33a,c3a82a1,r32b with widths from its own counts,global route,-0.48,-2.22,0.45,30225,not run,2481977,"placed WNS +0.23; channel S 10.4 um; not kept"
r33b,c3a82a1,r32b with 6.9 um moved from channel B to A,global route,-0.98,-24.15,0.27,35452,not run,2491421,"placed WNS +0.30; not kept"
r33c,c3a82a1,r32b with the histogram boxed in north gap 1-2 and channel A west,global route,-0.98,-31.80,0.33,35192,not run,2477646,"placed WNS -0.11; not kept"
r44,31cd64e,r12,sign-off (FAIL),0.03,0.00,-0.18,61308,20852,2493260,"r42 again with --record; rtl and gatesim now fail too, because the checkout's RTL and bench moved past the layout's netlist"
r50,cbaf915,,synthesis,0.04,,,,,,"presort widths 8 to 32 synthesized; 16 is the smallest at 41400 cells"
r45,31cd64e,r12,detailed route (does not close),,,,,102553,,"r40 tree routed without the clock nets' non-default rules: taper wires gone, but 1550 wires on SRAM met3 (880 in r41), 311 shorts, 476 antenna nets; reverted"
r51,a8dd5b1,r32b settings,global route,-0.86,,0.36,35858,not run,,"clean clone after the bank-select chain and the table-side lookup select; 41619 cells; overflow within the placement noise of r32b (30019 on c3a82a1); README picture"
r52,e6e607a,r32b settings,global route,-0.98,,0.38,33257,not run,,"clean clone with the presence maps in their own module; placed WNS +0.32; overflow within the placement noise of r32b and r51"
r53,e94f4fd,r32b settings,global route,-0.38,,0.49,26148,not run,,"presence maps, bank select stages and table-side selects kept apart in synthesis; placed WNS +0.45; channel A overflow 363k in r13 to 159k; best so far"
r62a,e94f4fd,open middle centre,global route,-0.32,,0.34,20773,not run,,"placed WNS +0.54; hist_bank0 and code_table0 at the middle row's ends"
r62b,e94f4fd,r62a with build_scratch in the middle row,global route,-0.78,,0.35,22653,not run,,"placed WNS +0.31"
r62c,e94f4fd,r62a with north gaps and channel S soft and a lookup region,global route,-1.18,,0.52,37224,not run,,"placed WNS +0.22; rejected"
r62d,e94f4fd,r62c with channel A 51 um and B 92 um,global route,-1.66,,0.43,32844,not run,,"placed WNS +0.30; rejected"
r62e,e94f4fd,r62a with channel S soft,global route,-0.53,,0.26,20033,not run,,"placed WNS +0.41; kept (commit 0a0438c)"
r62f,e94f4fd,r62a with a lookup region,global route,-0.64,,0.33,26383,not run,,"placed WNS +0.23; rejected"
r62g,e94f4fd,r62e with a lookup region,global route,-1.29,,0.26,24651,not run,,"placed WNS +0.23; rejected"
r62h,e94f4fd,r62e with channel ends soft,global route,-0.49,,0.36,21822,not run,,"placed WNS +0.34; centre spilled into the north gap 2-3"
r62i,e94f4fd,r62h without regions,global route,-1.60,,0.35,25765,not run,,"placed WNS +0.25; rejected"
r62j,e94f4fd,r62e routability-driven,global route,-1.10,,0.50,28370,not run,,"placed WNS +0.31; rejected"
r62k,e94f4fd,r62e at density 0.60,global route,-1.05,,0.27,28147,not run,,"placed WNS +0.26; rejected"
r63a,e94f4fd,r62e,clock tree,,,,,not run,,"no slew limit; clk skew 0.98 ns at ss; 3996 clock pins over 150 ps at tt on estimates; buf_bank2 clk1 outside the registers' arrivals"
r63b,e94f4fd,r62e,clock tree (rejected),,,,,not run,,"SRAM pins as sinks with insertion delays ignored; skew 1.82 ns; buf_bank1 clk0 before the first register"
r63c,e94f4fd,r62e,clock tree,,,,,not run,,"register slew limit 0.2 ns at ss; skew 1.21 ns; 277 ps at a register at ss; 2266 clock pins over 150 ps at tt; kept"
r63d,e94f4fd,r62e,clock tree (rejected),,,,,not run,,"limit 0.15 ns, sdlclkp_4 gates, SRAM clock buffers; skew 1.95 ns; code_table0 clock 0.67 ns after the last register"
r63e,e94f4fd,r62e,clock tree (rejected),,,,,not run,,"r63c with sdlclkp_4 gates and SRAM clock buffers; 2679 pins over 150 ps at tt"
r63f,e94f4fd,r62e,clock tree (rejected),,,,,not run,,"r63c with sdlclkp_4 gates; 2528 pins over 150 ps at tt; gate output slew unchanged"
r65a,e94f4fd,r62e with a 60 um margin between the regions and the open centre's ends,global route,-1.86,,0.52,21666,not run,,"placed WNS +0.28; review finding R4-4; rejected"
r65b,e94f4fd,r62e with region density 0.60,global route,-1.11,,0.28,36520,not run,,"placed WNS +0.17; rejected"
r65c,e94f4fd,r62e with both,global route,-1.42,,0.39,33553,not run,,"placed WNS +0.24; rejected"
r66a,e94f4fd,middle row hist_bank0 and code_table0 in columns 2 and 3 with open areas at both ends,global route,-0.99,,0.35,47038,not run,,"placed WNS +0.26; builder region at 0.75 to fit the west area; channels A and B of columns 2 and 3 full along their length; rejected"
r64a,e94f4fd,r62e settings,detailed route (does not close),-2.06,,-0.38,59144,52485,,"first route of the open centre; router rested at 59144; 52485 after the ECO stage"
r64,1a564d9,r62e settings (outline frozen at ef4de68),detailed route (does not close),-3.00,-26.76,-0.47,62290,61545,2507192,"40980 cells; placed WNS +0.06; clock tree WNS +0.42 and hold +0.10 on estimates; timing figures are global-route estimates; router rested at 62290; 38000 markers at the column 1 mouth of channel B"
r67,1a564d9,r64 layout,sign-off (FAIL),-2.73,,-0.10,,15036,2488741,"whole sign-off in both modes; 20 pass; fail gatesim and rtl (pending rows that no longer fail), slack, clocks; open routing (21210), antenna (385), drc, lvs (168 shorts, 57 macro-edge faults), electrical; area is cells and macros at sign-off"
r68a,e94f4fd,r62e with the test pins under gap 3-4,detailed route (does not close),-1.56,,0.37,20266,44103,,"router rested at 44103 against 59144 (r64a); 20194 markers in the column 1 mouth square of channel B against about 38000"
r68b,e94f4fd,r68a with the middle row turned outward and build_scratch and code_table1 turned R180,detailed route (does not close),,,,,53230,,"channel B mouth square 1392 but channel A mouth 17600; rejected"
r68c,1a564d9,r68a with channel S at 24.2 um and channel B at 85.5 um,detailed route (does not close),,,,,56943,,"rejected"
r68d,1a564d9,r68a settings,detailed route (does not close),,,,,44103,,"same count and places as r68a; kept (commit 7efc9aa)"
r69,1a564d9,r68 settings (commit 6efcebf),sign-off (FAIL),-1.96,-21.55,0.007,,11403,2486819,"whole sign-off in both modes; 20 pass; fail slack (setup at ss) and clocks (slew 772 ps at tt), and rtl and gatesim on stale pending rows; open routing (27023), antenna (426), drc, lvs (132 shorts, 47 macro-edge faults), electrical; hold and port skew met"
r70a,1a564d9,code tables in the middle row's columns 3 and 4 with the west half of the middle row open,detailed route (does not close),,,,,209258,,"rejected"
r70b,1a564d9,r68 with a 6 um halo round every macro,detailed route (does not close),,,,,76162,,"rejected"
r70c,1a564d9,r68 with a clkbuf_8 at each used SRAM clock pin,clock tree (failed),,,,,not run,,"SRAM clock pins 4 to 118 ps after the last register at ff (clock tree report fails); rejected"
r70d,1a564d9,r68 with the builder's region 150 um from the open centre's west end,detailed route (does not close),-1.08,-20.73,-0.15,,34872,,"markers leave the column 1 mouths and gather at the top of gap 2-3 of the south row under the bus pins"
r70e,1a564d9,r68 with the header in the centre strip,detailed route (does not close),,,,,358348,,"rejected"
r70f,1a564d9,r70d with the bus pins under gap 1-2,detailed route (does not close),-0.93,-5.61,-0.15,,14443,,"kept (commit of the margin and bus pins)"
r70g,1a564d9,r70d at a region density of 0.65,detailed route (does not close),,,,,126106,,"rejected"
r70h,1a564d9,r70f with gap 1-2 widened to 98.7 um and gap 2-3 narrowed to 74.0 um,detailed route (does not close),,,,,42629,,"rejected"
r70i,1a564d9,r70f with the ECO mending every marker (limit 20000),ECO,,,,,14080,,"mending left 14465 and the repaired route 14080 against 13965 without mending; not kept"
r71,1a564d9,r70f settings (commit 0d23da0),sign-off (FAIL),-1.06,-6.53,0.001,,4915,2486067,"whole sign-off in both modes; 22 pass; fail clocks (port skew 1.143 ns; slew 559 ps pending); open routing (20893), antenna (460), drc (4915), lvs (156 shorts, 79 macro-edge faults), slack (setup -1.061 ns at ss), electrical"
r70j,1a564d9,r70f with -max_skew 0.04 in the clock tree stage,clock tree (rejected),,,,,not run,,"clk latency 3.96 to 5.59 ns at ss, skew 1.63 ns; the bound leaves out the skew behind clock gates; 621 hold buffers"
r72,1a564d9,r70f settings (commit 0d23da0),scan shift simulation (PASS),,,,,,,"make scan-sim on the placed netlist (sha1 698f64061409): nine chains of 1343 to 1344 flops on clk and 51 on hclk shifted at 50 ns, 256 bits compared a chain, 0 wrong, 0 unknown"
r73,1a564d9,,four-state reset simulation (PASS),,,,,,,"make reset-sim on the frozen RTL: 400 clk and 249 hclk cycles sampled, no control output unknown after either reset"
r70k,1a564d9,r70f with soft blockages 40 um deep at the mouths of gap 2-3 in both rows,detailed route (does not close),,,,,17149,,"rejected"
r74,1a564d9 working copy,r70f settings,detailed route (does not close),-1.00,-8.47,-0.60,,38105,,"review finding R4-1 tried on a working copy: read select in two halves meeting at the packer; bench and unit benches pass, packer path 6 cycles; the clock tree report failed (code_table0 clk1 33 ps after the last register at ff) and the route was taken on regardless; 38105 markers against 14443; not kept, RTL unchanged"
r75,1a564d9,,withdrawn memory case (PASS),,,,,,,"make memory-case: the design synthesizes against the memory list (40980 cells, netlist unchanged) and a case with the withdrawn 512x32 shape stops synthesis; with the shape kept on the list by hand the case synthesized and the target failed"
r76,1a564d9,r70f settings (flow a2bfc85),global route account,-0.93,-5.61,-0.15,,14443,,"wire against tracks at the crowded places: builder region 81% (met3 95%), mouths of gap 2-3 108% and 123% (met4 164% and 191%), channel B of column 4 105% (met1 182%); half the wire on repair-buffered nets; rebuilt layout gives the same 14443 markers as r70f"
r77,1a564d9,r70f settings with clock gate clusters (commit 5e1c244),detailed route (does not close),-0.957,,0.046,,12898,,"1303 gates (185 + 1118 copies in clusters of 8 within 60 um), 432 tree buffers, clock wire 146 mm against 268; skew 0.715 ns at ss (placement estimate); sign-off --only clocks,slack,electrical: port skew 0.726 ns (1 of 133 over), clock slew 361 ps at tt (285 pins), setup -0.957 ns at ss (estimate)"
r78,1a564d9,r77 with drivers beside SRAM inputs and input ports (commit ac9849d),ECO (does not close),-1.322,-18.4,0.040,,8945,,"9619 router markers (8945 after ECO), 429 antenna nets; sign-off --only clocks,slack,electrical: port skew passes, clock slew 360 ps at tt (191 pins), recovery -0.379 ns at ss (core reset tree); SRAM inputs worst 0.530 ns at ss, 23 of 482 over 0.3 ns (estimates)"
r79,1a564d9 working copy,r76 settings with a builder of less wiring,global route,-0.05,-0.06,,12646,,,"presort sorting each run as its pairs arrive and two head words a run in the merge: 35884 cells (builder 14257) against 40980 (18933); overflow 12646 against 18095; benches pass; not merged, kept as runs/r79_builder_wiring.patch"
r80,1a564d9,two rows of five turned macros (commit 579da75 and before),detailed route (closes),,,,532,0,,"overflow of the placed design 532 tracks against 18095; with the clock clusters and SRAM input drivers the router ends with no markers and 9 antenna nets"
r81,1a564d9,r80 with SRAM clock buffers and far drivers (commit 0ad18bb),whole sign-off,-1.270,,0.069,,0,,"routing, DRC, LVS, antenna and port skew pass; setup -1.27 ns at ss (half-cycle read), 427 read pins over 27.6 fF, 370 pins over 0.75 ns, clock slew 228 ps at 19 pins"
r82,1a564d9,r81 with pin cells in the gaps and read data buffers (rows variant of c5069e6),sign-off slack clocks electrical,0.230,,0.050,,0,,"capacitance passes, 6 pins over 0.75 ns (worst 0.79), setup +0.23 ns at ss, clock slew 137 ps, port skew 0.451 ns"
r83,1a564d9,r82 with a layout slew margin of 0.65 ns (commit c5069e6),whole sign-off (stopped),,,,,0,,"67 cells on untapped wells in the margins and LVS opens through them; 2 pins over 0.75 ns, 1 read pin at 42 fF"
r84,1a564d9,r83 with taps in the pin cells' rows (commit e2e6d08),whole sign-off (stopped),,,,,0,,"placement and LVS pass; 14 pins over 0.75 ns on one tree net that fed a far SRAM clock buffer"
r85,1a564d9,r84 with relay buffers for far SRAM clock pins (commit b546b10),whole sign-off (stopped),,,,,0,,"4 pins 0.005 to 0.04 ns over 0.75 ns at ss"
r86,1a564d9,r85 with a slow-corner ECO round (commit e2f7ed1),whole sign-off (SIGNOFF PASS),0.370,0.0,0.090,,0,,"29 checks pass; own check make sram-inputs fails on 2 of 482 inputs (code table csb1 0.41 and 0.32 ns at ss), whose drivers stood 780 um away"
r87,1a564d9,r86 with pin cells beside the nearest macro edge with rows (commit c002b18),release run: make signoff from a clean clone (SIGNOFF PASS),0.275,0.0,0.098,,0,608021,"29 checks pass and every own check passes (floorplan and scan check, scan shift of the final netlist, four-state reset, clock tree report, SRAM inputs worst 0.19 ns); clock slew 148.9 ps at tt; power 111.8 mW (estimate)"
r88,1a564d9,,merge proof (make merge-proof),,,,,,,"mutant 24 proved to change no merge output in functional mode by k-induction at 16 runs of 3 slots (3 min 40 s); survivors 11, 12 and 105 run by hand on all 12 bench runs"
r89,1a564d9,r87 with planned reset trees (commit c958bc4),sign-off timing (slack; electrical; clocks),0.559,0.0,0.109,,0,,"core reset tree depth 6 in place of 1 to 15 buffers, spread 0.606 ns at ss in place of 5.022; removal at ff +0.267 ns"
r90,1a564d9,decoupling fill; packer box from padded cells at 0.68; sink clusters of 60 um at 0.18 ns; SRAM pin cells fixed (commit e94879d),sign-off timing (slack; electrical; clocks),0.063,0.0,0.091,,0,,"placer holds 0.70 in the packer box; read pins about 4 fF; clock pins 142.2 ps at tt (leaf buffers kept out of the packer box); 5 pins over 0.75 ns at ss (worst 0.901 ns; a repair buffer 400 um from its net)"
r91,1a564d9,r90 with the packer region dissolved after global placement; buf_8 read buffers; two slow ECO rounds (commit 97b518c),sign-off timing (slack; electrical; clocks),0.293,0.0,0.104,,0,,"clock pins 104.9 ps at tt; 8 pins over 0.75 ns at ss (worst 0.978 ns at a driver 270 um deep in a gap)"
r92,1a564d9,r91 with relays for deep SRAM input drivers and the reset trees (commit 51baee0),sign-off timing (slack; electrical; clocks),0.167,0.0,0.120,,0,,"clock pins 108.0 ps at tt; 2 pins over 0.75 ns at ss (scan_out[1] at 0.7503 ns behind a buf_1)"
r93,1a564d9,r92 with buf_4 output port buffers (commit 1345fbb),whole sign-off (record check fails on release 1.0's figures),0.352,0.0,0.108,,0,620982,"29 checks pass; every own check passes: clock pins 106.3 ps at tt; read pins 9.1 fF; SRAM inputs 0.18 ns; 38537 decoupling cells; power 111.7 mW (estimate)"
r94,1a564d9,r93 layout (commit 65a6730),release run: make signoff from a clean clone (SIGNOFF PASS),0.352,0.0,0.108,,0,620982,"29 checks pass and every own check passes (floorplan and scan check, scan shift, four-state reset, reset trees, clock pins 106.3 ps at tt, SRAM inputs 0.18 ns, read pins 9.08 fF); views agree with the sign-off at every corner; power 111.7 mW (estimate)"
r95,1a564d9,r94 layout (same build; checkout with the r94 figures),whole sign-off without --record (SIGNOFF PASS),0.352,0.0,0.108,,0,620982,"30 checks pass; the record check passes against runs/signoff.csv of r94"
r97,aaf6a77,,coverage and mutants (signoff --only coverage;mutants); merge proof (make merge-proof),,,,,,,"100% lines and 99.88% branches; mutants 27 of 30 and 19 of 20, survivors 10, 11, 24 and 105; mutant 24 proved to change no merge output in functional mode at 16 runs of 2 slots (2 min 33 s); all four run by hand on all 12 bench runs and the engine unit bench with no port change"
r96,aaf6a77,release 1.0.1 flow (commit 6e0243c),whole sign-off without --record (electrical and record fail),0.314,0.0,0.098,1037,0,552297,"new presort and two-slot merge; 36280 cells, 9232 registers; global route 1037 tracks over against 760 for 1.0.1 at the same flow; 6 SRAM driver inputs at 0.918 ns at ss on nets led round the south row; power 110.7 mW (estimate)"
r98,2129df2,r96 with the mouths of the two buffer-bank gaps closed (commit 751ec7a),whole sign-off without --record (record fails),0.231,0.0,0.116,,0,553353,"clock gates on the tree, merge runs, presort writer and presence rows; power 104.4 mW (estimate, 6.5% under release 1.0.1); 36848 cells, 9229 registers; electrical met; floorplan check failed on the outline area until commit a25339e"
r99,136ed18,r98 with the presort kept apart and padded (commit e99e5c1); SRAM clock buffers legalized (commit 04460d1),release candidates: e99e5c1 stopped at the clock tree placement check; 04460d1 whole sign-off (electrical fails),,,,1028,0,,"global route after placement 2098 tracks over without the padding, 1028 with it (4 threads); 36397 cells with the presort kept apart; 04460d1: 28 checks pass, core reset root net 0.758 ns at ss on 1420 um of wire; every project check and the views pass"
r100,136ed18,r99 with reset tree wires over 600 um relayed (commit 1f7ea08; release commit e5a0820),release run: make signoff from a clean clone (SIGNOFF PASS),0.227,0.0,0.100,1060,0,552077,"29 checks pass and every own check passes (floorplan and scan check, scan shift, four-state reset, reset trees, clock pins 118.7 ps at tt, SRAM inputs 0.150 ns, read pins 9.24 fF); views pass; 36397 cells, 9229 registers; power 104.6 mW (estimate, 6.3% under release 1.0.1)"
r101a,136ed18 with eco/unused_read_clock.patch,layout of r100 with the read-port clock ECO (commit b5594c3 before the rule spacing),whole sign-off of the ECO's layout without --record (record fails),0.228,0.0,0.104,,0,552077,"metal-only ECO: 4 clk1 pins and 8 clock buffer inputs tied to the csb1 tie cells' low outputs; 0 cells added, removed, moved or resized; 16 nets rerouted; power 98.27 mW (estimate); the tie net of buf_bank3 ran 0.81 um beside the hclk root net against its rule's 1.24 um, hclk root slew 0.445 ns at ss"
r101b,136ed18 with eco/unused_read_clock.patch,r101a with blockages keeping the clock rule's spacing (commit b5594c3),whole sign-off of the ECO's layout without --record (record fails); own checks,0.228,0.0,0.104,,0,552077,"30 checks pass but the record; hclk root slew back to 0.433 ns at ss; equivalence of the routed netlist gave no answer in three settings, proved with the clock gate copies folded"
r102,136ed18 with eco/unused_read_clock.patch,release 1.1 rebuilt (byte for byte r100) and its ECO (release commit 676f1c1),first release run of 1.1.1 at commit 676f1c1: make signoff from a clean clone (SIGNOFF PASS for both configurations),0.228,0.0,0.104,,0,552077,"release 1.1.1: henc_eco 30 passed, henc 29 passed on the rebuilt 1.1 layout; every own check passes on the ECO's layout; views pass; power 98.27 mW against 104.59 mW (estimate, 6.0% lower); worst pin inside the clock trees 0.433 ns at ss"
r103,136ed18 with eco/unused_read_clock.patch,r102 with the clock rule's spacing checked in the ECO and the refusals in make signoff (release commit 91c0316),release run: make signoff from a clean clone (SIGNOFF PASS for both configurations),0.228,0.0,0.104,,0,552077,"release 1.1.1: the same layouts and figures as r102; henc_eco 30 passed, henc 29 passed; no wire of the routed nets under the clock rule's spacing; every own check, the refusals and the views pass"
r104,136ed18 with eco/unused_read_clock.patch,the layout of r103 (commit 91c0316),whole sign-off of the ECO's layout without --record against the recorded figures,0.228,0.0,0.104,,0,552077,"SIGNOFF PASS henc_eco: 31 passed; the record check passes 20 of 20 figures within 2% of runs/signoff.csv"
r105a,8f8c2fe,release 1.1.1's outline; macro columns from the gaps; pins placed by side; first SRAM port gate tree (working tree),whole sign-off without --record (electrical and record fail); own checks,0.499,0.0,,988,0,567700,"release 1.2's first layout: one SRAM input driver at 0.7703 ns at ss (detoured relay wire); power 82.90 mW (estimate); 1,270 pins inside the clock trees over 150 ps at tt; abstract 293 differences (pins moved by up to 25 um); core reset spread 0.473 ns at ss"
r105b,8f8c2fe,pins from release 1.1.1's abstract by the pin placer's centre (working tree),detailed route (278 markers),,,,,278,,"every south pin half a database unit off the grid: 278 off-grid markers; pins now written as rectangles"
r105c,8f8c2fe,pins from release 1.1.1's abstract; macro columns from the gaps (working tree),whole sign-off without --record (record fails alone),0.583,0.0,0.110,1145,0,569880,"release candidate before the columns were frozen: table_cache and build_scratch one site west of release 1.1.1; power 84.50 mW (estimate); split tree nets, SRAM relays and drive buffers beside their feeds"
r106,815837d,release 1.1.1's outline pins and macro columns; spare cells; planned reset tree; SRAM port gates as tree leaves (release commit 815837d),release run: make signoff from a clean clone (SIGNOFF PASS),0.417,0.0,0.110,1007,0,575383,"release 1.2: SIGNOFF PASS henc 29 passed; every own check passes; views pass; power 86.99 mW against 98.27 (estimate; goal 88.4); worst pin inside the clock trees 141.0 ps at tt; core reset spread 0.473 ns at ss; abstract equal to release 1.1.1's"
r107,815837d,the layout of r106 (commit 815837d),whole sign-off without --record against the recorded figures,0.417,0.0,0.110,1007,0,575383,"SIGNOFF PASS henc: 30 passed; the record check passes 20 of 20 figures of runs/signoff.csv"
r108,98a4338,,"mutants, seed 2 and default (signoff --only mutants --seed 2; --only bench,mutants); merge node proof (make merge-node-proof)",,,,,,,"bench with an uncommitted REVISION reading; seed 2: 27 of 30 and 19 of 20 (26 and 17 before), survivors 8, 13, 26 and 108; three blocks added to the modes run catch 32, 110 and 111; mutant 8 proved to change no merge output by k-induction (215 s); 13, 26 and 108 run by hand on all 12 bench runs with no port change; default draw 27 of 30 and 19 of 20"
r109a,4e56969,release 1.2's layout rebuilt from 815837d (final DEF equal to r106's); REVISION patch on 23 spares by nearest weighted distance,whole sign-off of the ECO without --record (FAIL),-0.497,,0.110,,0,575380,"release 1.2.1 first mapping: setup missed into read data bit 14; 51 pins over the slew limit and 9 over their load at ss (one nor2_2 drove the select to 15 gates); final-check failed on an unlisted tie; every other own check passes"
r109b,dd2ce8c,the same base; select carried through buffers to each far cluster; far bits return through mux2 or inv,whole sign-off of the ECO without --record (FAIL),0.419,0.0,0.110,,0,575380,"release 1.2.1 third mapping: 31 pins over 0.75 ns at ss and 1 over its load, all on wires from read data o22a_1/a22o_1 cells to spares 220 to 350 um away; record fails until a recording run; power 87.02 mW (estimate); every own check passes"
r110,662b1e8,release 1.2's layout rebuilt from 815837d (final DEF equal to r106's); ECO of dd2ce8c,release run: make signoff from a clean clone (SIGNOFF OPEN),0.419,0.0,0.110,,0,575383,"release 1.2.1: SIGNOFF OPEN henc_eco 29 passed, electrical open (31 pins over the slew limit at ss, 1 over its load, pending); every own check passes; views pass; cells added, removed, moved, resized 0; 69 nets routed again; power 87.02 mW (estimate)"
r111,662b1e8,the layout of r110 (commit 662b1e8),whole sign-off without --record against the recorded figures,0.419,0.0,0.110,,0,575383,"SIGNOFF OPEN henc_eco: 30 passed, electrical open as in r110; the record check passes 20 of 20 figures of runs/signoff.csv"
r112,9698ed4,"the layouts of r110 (release 1.2.1) and r106 (release 1.2), read only, with their sign-offs' parasitics",timer sessions on release 1.2.1; make sram-pins clock-tree reset-trees views views-check on release 1.2 before and after the change,,,0.110,,,,"ECO report's clk hold +0.099 against the sign-off's +0.110: ss and ff in one session with the SDC read before the wires moved the port reference register, 25.7 ps earlier at ff; ff alone with the SPEF before and after the SDC gives +0.1103 as the sign-off; the SRAM pin, reset and clock reports now take one corner a session as the sign-off; on release 1.2 port gate slacks within 4 ps of the sign-off's, recovery +7.311 and removal +0.242 (sign-off +7.312, +0.242); the router's timer differs by up to 0.11 ns on register paths and 0.23 ns on port paths"
r113,d2a9601,"release 1.2's layout and sign-off (r106), read only",clock power split from the sign-off's power report; estimate at the clock tree stage,,,,,,,"clock group 19.263 mW by kind: leaf buffers and their splits 10.6 mW, gates and copies 3.9 mW, splits of tree nets 5.3 mW in all; estimate at the clock tree stage 19.178 mW (0.9955 of the sign-off)"
r114a,9fc6ce2,"release 1.3's first placement (spare plan of ac6ab2e); clock tree settings of Y3 (copies packed, 450 um, clkbuf_16 trunk, 10 sinks a leaf)",whole sign-off of the layout in build/henc without --record (FAIL: record),0.468,0.0,0.110,,0,561480,"29 passed, record fails on release 1.2's figures; power 84.47 mW, clock group 16.58 mW, clk insertion 3.182 ns and skew 0.444 ns at ss; make clock-tree fails: 8 clock pins over 135 ps at tt (worst 140.7 ps) behind full gate copies; every other own check passes"
r114b,9fc6ce2,"release 1.3's first placement; Y3's clock tree with gate copies over the slew target split",whole sign-off of the layout in build/henc without --record (FAIL: record),,,,,0,,"29 passed, record fails on release 1.2's figures; power 84.43 mW, clock group 16.515 mW (sign-off's power report), clk insertion 3.185 ns and skew 0.436 ns at ss; make clock-tree fails: 15 leaf inputs on one fan-out net at 179 ps at tt (681 um of routed wire), no clock pin over 135 ps; make final-equiv gives no answer: 14 split gate copies not folded; every other own check passes"
r114c,9fc6ce2,"release 1.3's first placement; clock tree of 8fc43a5 (wide tree nets at 95% of the slew target, early leaves given smaller or delay cells)",whole sign-off of the layout in build/henc without --record (FAIL: record),0.240,0.0,0.110,,0,565494,"29 passed, record fails on release 1.2's figures; power 84.40 mW, clock group 16.499 mW, clk insertion 3.196 ns and skew 0.504 ns at ss; the leaf pass also slowed hclk's leaves (hclk skew 0.652 ns, port skew 0.569 ns against 0.6); make final-check fails: the chain trace stops at the clock delay buffers; make clock-tree passes (0 pins over 135 and 150 ps at tt); every other own check passes"
r115,245f102,"release 1.3: first placement of the RTL of 9fc6ce2 with the spare plan and patch ties; clock trees of 245f102",release run: make signoff from a clean clone (SIGNOFF PASS),0.295,0.0,0.110,,0,565345,"release 1.3: SIGNOFF PASS henc 29 passed; every own check passes; power 84.40 mW (goal 85.0), clock group 16.497 mW, clk insertion 3.192 ns at ss (aim 3.6), skew 0.499 ns (aim 0.33, missed); spare reach and the 1.2.1 replay pass; latencies 781, 721, 930, 959"
r116,245f102,the layout of r115 (commit 245f102),whole sign-off without --record against the recorded figures,0.295,0.0,0.110,,0,565345,"SIGNOFF PASS henc: 30 passed; the record check passes 20 of 20 figures of runs/signoff.csv"
r117,de9c981,"release 1.3's RTL and floorplan, synthesized, placed and laid out against the 90 MHz layout constraints; r115's layout re-timed at 90 MHz","whole layout, sign-off timing of both grades (--only timing)",0.013,0.0,0.073,,,,"release 1.3 at 90 MHz: r115's layout fails 427 endpoints, worst -1.095 ns (scorer to u_canon.next_code); placed at 90 MHz 11 endpoints fail before repair (literal port, header to output), 5 after; laid out at 90 MHz +0.013 ns at 90 (half-cycle read), +0.707 at 80, one read pin at 30.44 fF"
r118,d7f2a01,"release 1.4's RTL (select in two stages, intake, canonical code, OR in the lookup); layout runs a to h","whole layouts, sign-off timing and power of both grades (--only timing,power)",0.258,0.0,0.121,,,,synthesis against the product's constraints saves 1.04 mW; three repeaters on the far SRAM clock relays (worst tree pin 131.4 ps at tt); buffer banks early and code tables' read ports late; routed repair to 0.25 ns on the router's timer: half-cycle read +0.007 to +0.258 ns at 90 MHz; power 93.77 mW at 90 MHz
r119,d7f2a01,"release 1.4: the layout of run h of r118 (same final DEF, SHA-1 56fbee606095)",release run: make signoff from a clean clone (SIGNOFF PASS in both grades),0.258,0.0,0.121,,0,564954,"release 1.4: SIGNOFF PASS henc 29 passed and SIGNOFF PASS henc90 29 passed on one layout; every own check passes; setup +0.952 ns at 80 MHz and +0.258 ns at 90 MHz (half-cycle read); power 83.42 mW (goal 85.0) and 93.77 mW (goal 95.6); clock group 15.951 mW, clk insertion 3.479 ns, skew 0.451 ns at ss; spare reach 21/14/14/14/4 at the read data registers; latencies 781, 721, 930, 959, 1,024"
r120,d7f2a01,the layout of r119 (commit d7f2a01),whole sign-off of both grades without --record against the recorded figures,0.258,0.0,0.121,,0,564954,SIGNOFF PASS henc: 30 passed and SIGNOFF PASS henc90: 30 passed; the record check passes 20 of 20 figures of runs/signoff.csv in each
r121,d7f2a01,,"unit proofs (make intake-proof, canon-proof, canon-index-proof, intake-equiv)",,,,,,,"release 1.4's intake proved equal to release 1.3's (245f102) at every output from reset, unbounded, resets of two edges or more (smp_count outside reset), 8.4 s; every output but smp_count under any reset by the equivalence checker, 4.6 s; canonical code unit equal in every field taken outside a walk, unbounded, counts held through the walk, 16.8 s; init_index never 3 outside the walk and mutant 106 equivalent by k-induction (k = 2), 3.1 s; each fails on its planted change"
r122,535d7b4,,"testbench only: workload traced at 11.111, 12.0, 12.5 and 13.0 ns (scripts/trace_period.py)",,,,,,,"sustained header latency 778 at 11.111 ns against 781 at 12.5 ns: the bench draws its blocks from one random stream after resets timed in ns (1,305 against 1,332 draws), so each period codes other literals; with the same literals every port is the same in every cycle at all four periods (775 reseeded, 781 on the 12.5 ns draws); the limit of 1,000 is not affected"
r123,58ed1a5,"release 1.4's layout (rebuilt from d7f2a01, final DEF SHA-1 56fbee606095) with the STATUS patch on nine bus1 spares","metal-only ECO, four attempts; sign-off timing of the 80 MHz grade (--only timing) on each routed one",0.922,0.0,0.121,,0,,"a: met1 to met3 left an antenna fault and two met2 shorts; b: met1 to met4 clean but 1.009 ns of slew at ss from the decode's o21ai_1; c: the select decoded from the address buffers, 14 markers; d: nets within 3 um of those markers freed, 145 nets routed (136 of them again), clean; li1 to met4 change, met5 and via4 kept"
r124,a0696de,release 1.4.1: release 1.4 rebuilt from d7f2a01 (final DEF SHA-1 56fbee606095) with the STATUS ECO (final DEF SHA-1 8ac93d4eeb24),release run: make signoff from a clean clone (SIGNOFF PASS in both grades),0.227,0.0,0.121,,0,564954,"release 1.4.1: SIGNOFF PASS henc_eco 30 passed and SIGNOFF PASS henc90_eco 30 passed on one ECO layout; frozen passes (0 cells added, removed, moved, resized; 145 nets routed; met5 and via4 unchanged); every own check passes; setup +0.922 ns at 80 MHz and +0.227 ns at 90 MHz (half-cycle read, r119 +0.258); hold +0.121 ns; power 83.47 and 93.82 mW; nine bus1 spares within 75.4 um; 16/14/12/13/4 spares left at the worst read data register"
r125,9fb7d36,"the layout of r124 (final DEF SHA-1 8ac93d4eeb24), runs/signoff.csv of r124","whole sign-off of both grades without --record against the recorded figures, then every project check",0.227,0.0,0.121,,0,564954,SIGNOFF PASS henc_eco: 31 passed and SIGNOFF PASS henc90_eco: 31 passed; the record check passes 20 of 20 figures of runs/signoff.csv in each; nets_rerouted = 145 printed by its goal; every own check passes (36 min 30 s)
r126,8a9aaf6,"release 1.4's outline, pins, macro columns and grid; RTL with STATUS and the handshake kept through hresetn",release run: make signoff from a clean clone (failed one project check),0.063,0.0,0.042,,0,567740,"SIGNOFF PASS henc 29 passed and SIGNOFF PASS henc90 29 passed; spare-reach FAIL: REVISION patch tie of bit 7 55.9 um from its register (50 um), the register moved by repair after the ties were placed; setup +0.757 ns at 80 MHz, +0.063 ns at 90 MHz (half-cycle read); power 83.79 and 94.18 mW; 36,137 cells in synthesis"
r127,fc1594a,"the same, patch ties placed again after the placement stage's setup repair",release run: make signoff from a clean clone (stopped after the 80 MHz sign-off failed),,,,,0,,"electrical FAIL in both modes at ss: hold60814/A 0.841 ns of slew (0.75) on a 1.5 mm wire led along the die's south edge; the slow corner's repair had undone its rounds for lost setup; the development build gave +0.092 ns setup and +0.082 ns hold at 90 MHz"
r128,4097e69,"the same, long wires over 0.70 ns split by the routed ECO (7 buffers)",release run: make signoff from a clean clone (SIGNOFF PASS in both grades),0.113,0.0,0.082,,0,568293,"release 1.5: SIGNOFF PASS henc 29 passed and SIGNOFF PASS henc90 29 passed on one layout; every own check passes; setup +0.831 ns at 80 MHz and +0.113 ns at 90 MHz (half-cycle read); hold +0.082 ns; power 83.45 and 93.80 mW; clk skew 0.519 ns, core reset spread 0.453 ns; patch ties within 48.1 um; 36,137 cells in synthesis (size bound 55,500)"
r129,4097e69,"the layout of r128, runs/signoff.csv of r128","whole sign-off of both grades without --record against the recorded figures, then every project check",0.113,0.0,0.082,,0,568293,SIGNOFF PASS henc: 30 passed and SIGNOFF PASS henc90: 30 passed; the record check passes 20 of 20 figures in each; every own check passes (38 min 36 s)
r130,491b5d3,"release 1.5's floorplan; RTL with the bus reset level gating the slave's decode and write launch through instantiated and2 cells, instantiated reset synchronizer selects",release run: make signoff from a clean clone (stopped after the 80 MHz sign-off failed),,,,,0,,"mutants FAIL: 24 of 30 caught (at least 26); survivor 23, an equivalent mutant of the merge node, left undecided because the instantiated select made the core reset a free input of the proofs, and 29, the decode gate's reset held at 1, which no top-level bench run reached; every other group passed"
r131,d75b776,"the same, reset gates and selects kept by hierarchy, the top-level bench's held address phase rows, finer SRAM clock relays",release run: make signoff from a clean clone (failed one sign-off item and one project check),,,,,0,,"crossings FAIL in both grades: the hclk chain ended on u_ack_sync.q, stage 2 of 3, which then also drove scan_out[8]; spare-reach FAIL: the control unit placed 370 um west and the read data registers spread over 320 um (11 registers short of spares); mutants 26 of 30 and 18 of 20; every other check passed"
r132,b63d532,"the same, no chain ending on an inner synchronizer stage, the control unit's region over the bus pins",release run: make signoff from a clean clone (failed one project check),0.339,0.0,0.083,,0,561896,"SIGNOFF PASS henc 29 passed and SIGNOFF PASS henc90 29 passed; clock-tree FAIL: 7 pins of one tree net over 150 ps at tt (worst 153.6 ps), the net feeding five SRAM relays and two tree buffers 400 um away; setup +1.034 ns at 80 MHz and +0.339 ns at 90 MHz; power 83.60 and 93.96 mW; spare-reach passes"
r133,e34ac7e,"the same, SRAM relay feeds held to the tree's own slew target",release run: make signoff from a clean clone (SIGNOFF PASS in both grades),0.206,0.0,0.100,,0,562043,"release 1.6: SIGNOFF PASS henc 29 passed and SIGNOFF PASS henc90 29 passed on one layout; every own check passes; setup +0.971 ns at 80 MHz and +0.206 ns at 90 MHz (literal port; half-cycle read +0.277 ns); hold +0.100 ns; power 83.59 and 93.95 mW; clk skew 0.428 ns, core reset spread 0.457 ns; held-off gates ahead of the bus reset pins by 0.502 ns at ss and 0.181 ns at ff; patch ties within 8.2 um; 36,204 cells in synthesis (size bound 55,500)"
