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
