# STATUS register: gate-level patch on release 1.4's netlist

# Each gate line names a patch gate, the spare kind that takes it, its inputs
# and what it does. An input is the net now on a pin of the base netlist
# (pin), the output of an earlier patch gate (new), or the spare's own tie
# (tie). Each move line puts one pin of the base netlist on another net, and
# a tie_move line moves a patch bit's net between the outputs of its tie.
# Nets are read from the base netlist before any edit.

# Map index 12
# Synthesis decodes indexes 12 to 15 as unmapped from address bits 5 and 4
# alone; bit 5 now counts only where bits 3 and 2 are not both low. The
# select is decoded again from the address buffers, because the decode's
# own o21ai_1 gave 1.01 ns of slew at ss on the wire to the spare.
gate low_bits_clear nor2 {A {pin u_control._1181_/A1} B {pin u_control._1181_/A2}} "address bits 3 and 2 low"
gate mapped_high mux2 {A0 {pin u_control._1177_/A1} A1 {tie low} S {new low_bits_clear}} "address bit 5 of indexes 13 to 15"
move {u_control._1177_/A1} {new mapped_high}

# Make index 12 a local register
# Index 0 and 3 are local when address bits 5 and 4 are both low; index 12
# is local when both are high.
gate local_index mux2 {A0 {pin u_control._1180_/A} A1 {pin u_control._1177_/A2} S {pin u_control._1177_/A1}} "address bits 5 and 4 equal"
move {u_control._1182_/B} {new local_index}

# Steer index 12 onto the REVISION side of the local select
gate id_side nor2 {A {pin u_control._2145_/B} B {pin u_control._1177_/A1}} "ID side of the local select"
gate revision_side inv {A {new id_side}} "REVISION side of the local select"
move {u_control._2138_/B} {new id_side}
move {u_control._2141_/B} {new id_side}
move {u_control._2158_/B} {new id_side}
move {u_control._2145_/B} {new revision_side}

# Clear bits 10 and 16 on a STATUS read
# Among the local registers, index 12 alone has address bits 5 and 4 high.
gate hrdata_10 mux2 {A0 {pin u_control._1180_/A} A1 {pin u_control.u_slave.ahb_hrdata[10]$_DFFE_PP0P_/D} S {pin u_control._2140_/A2}} "bit 10, cleared on a STATUS read"
move {u_control.u_slave.ahb_hrdata[10]$_DFFE_PP0P_/D} {new hrdata_10}
gate hrdata_16 mux2 {A0 {pin u_control._1180_/A} A1 {pin u_control.u_slave.ahb_hrdata[16]$_DFFE_PP0P_/D} S {pin u_control._2140_/A2}} "bit 16, cleared on a STATUS read"
move {u_control.u_slave.ahb_hrdata[16]$_DFFE_PP0P_/D} {new hrdata_16}

# Load the core reset into bit 0 on a STATUS read
gate status_bit a21oi {A1 {pin u_control._1177_/A1} A2 {pin u_control._1178_/A} B1 {pin u_control._2140_/A1}} "bit 0 of a local read: core reset or patch bit 0"
gate hrdata_0 mux2 {A0 {new status_bit} A1 {pin u_control.u_slave.ahb_hrdata[0]$_DFFE_PP0P_/D} S {pin u_control._2140_/A2}} "bit 0, the core reset on a STATUS read"
move {u_control.u_slave.ahb_hrdata[0]$_DFFE_PP0P_/D} {new hrdata_0}

# Set patch 1
tie_move {u_control.u_slave.g_patch[0].u_tie} LO HI
