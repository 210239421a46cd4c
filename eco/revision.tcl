# REVISION register: gate-level patch on release 1.2's netlist

# Each gate line names a patch gate, the spare kind that takes it, its inputs
# and what it does. An input is the net now on a pin of the base netlist
# (pin), the output of an earlier patch gate (new), or a spare tie's output
# (tie). Each move line puts one pin of the base netlist on another net.
# Nets are read from the base netlist before any edit.

# Read only now includes index 3
gate read_only_low a21oi {A1 {pin u_control._1097_/A2} A2 {pin u_control._1097_/A3} B1 {pin u_control._1101_/Y}} "read only, index 3 added, low"
gate read_only inv {A {new read_only_low}} "read only, index 3 added"
move {u_control._1102_/A1} {new read_only}

# Index 3 is mapped
# The decode of index 3 as unmapped sits in one AND-OR-invert with the high
# address bits; its first input held low leaves the high bits alone.
move {u_control._1097_/A1} {tie low}

# Index 0 and 3 answer in the bus domain
gate not_local nand2 {A {pin u_control._1101_/B} B {new read_only}} "neither ID nor REVISION"
move {u_control._1103_/A1} {new not_local}
move {u_control._1121_/B} {new not_local}

# Load the read data on an ID or REVISION read
move {u_control._2123_/A3} {new read_only}

# Take index bit 0 into the request only on a core access
# Synthesis used the ID read's zero index bits here, which a REVISION read
# no longer has.
move {u_control._1225_/B2} {pin u_control._1226_/Y}

# Select REVISION
gate not_index3_access nand2 {A {pin u_control._1121_/A} B {pin u_control._1100_/Y}} "transfer taken, not at index 0"
gate revision_read nor2 {A {new not_local} B {new not_index3_access}} "REVISION read"

# Carry the select to the far clusters
# Each wire to a far cluster starts at a buffer and ends on gates of that
# cluster: control1 drives header1, and header1 repeats it for sequencer1.
gate revision_read_far buf {A {new revision_read}} "REVISION read, to header1" control1
gate revision_read_far_low inv {A {new revision_read_far}} "REVISION read, low, in header1" header1
gate revision_read_next buf {A {new revision_read_far}} "REVISION read, to sequencer1" header1
gate revision_read_next_low inv {A {new revision_read_next}} "REVISION read, low, in sequencer1" sequencer1

# Patch field bits 1 and 6 on tie outputs
# A later metal-only release changes one of these bits by moving its mux
# input to the other output of the same tie cell.
gate hrdata_1 mux2 {A0 {pin u_control.u_slave.ahb_hrdata[1]$_DFFE_PP0P_/D} A1 {tie low} S {new revision_read}} "REVISION bit 1, patch field" control1
move {u_control.u_slave.ahb_hrdata[1]$_DFFE_PP0P_/D} {new hrdata_1}
gate hrdata_6 mux2 {A0 {pin u_control.u_slave.ahb_hrdata[6]$_DFFE_PP0P_/D} A1 {tie low} S {new revision_read_next}} "REVISION bit 6, patch field" sequencer1
move {u_control.u_slave.ahb_hrdata[6]$_DFFE_PP0P_/D} {new hrdata_6}

# Clear the other bits that ID sets and REVISION does not
# A far bit returns through a mux or an inverter, whose drive carries the
# long wire back to its register.
gate hrdata_10_low inv {A {pin u_control.u_slave.ahb_hrdata[10]$_DFFE_PP0P_/D}} "REVISION bit 10, ID data inverted" control1
gate hrdata_10 nor2 {A {new hrdata_10_low} B {new revision_read}} "REVISION bit 10, cleared" control1
move {u_control.u_slave.ahb_hrdata[10]$_DFFE_PP0P_/D} {new hrdata_10}
gate hrdata_11 mux2 {A0 {pin u_control.u_slave.ahb_hrdata[11]$_DFFE_PP0P_/D} A1 {tie low} S {new revision_read_far}} "REVISION bit 11, cleared" header1
move {u_control.u_slave.ahb_hrdata[11]$_DFFE_PP0P_/D} {new hrdata_11}
gate hrdata_27 mux2 {A0 {pin u_control.u_slave.ahb_hrdata[27]$_DFFE_PP0P_/D} A1 {tie low} S {new revision_read_far}} "REVISION bit 27, cleared" header1
move {u_control.u_slave.ahb_hrdata[27]$_DFFE_PP0P_/D} {new hrdata_27}
gate hrdata_22_low nand2 {A {pin u_control.u_slave.ahb_hrdata[22]$_DFFE_PP0P_/D} B {new revision_read_far_low}} "REVISION bit 22, cleared, low" header1
gate hrdata_22 inv {A {new hrdata_22_low}} "REVISION bit 22, cleared" header1
move {u_control.u_slave.ahb_hrdata[22]$_DFFE_PP0P_/D} {new hrdata_22}
gate hrdata_30_low nand2 {A {pin u_control.u_slave.ahb_hrdata[30]$_DFFE_PP0P_/D} B {new revision_read_far_low}} "REVISION bit 30, cleared, low" header1
gate hrdata_30 inv {A {new hrdata_30_low}} "REVISION bit 30, cleared" header1
move {u_control.u_slave.ahb_hrdata[30]$_DFFE_PP0P_/D} {new hrdata_30}
gate hrdata_14_low nand2 {A {pin u_control.u_slave.ahb_hrdata[14]$_DFFE_PP0P_/D} B {new revision_read_next_low}} "REVISION bit 14, cleared, low" sequencer1
gate hrdata_14 inv {A {new hrdata_14_low}} "REVISION bit 14, cleared" sequencer1
move {u_control.u_slave.ahb_hrdata[14]$_DFFE_PP0P_/D} {new hrdata_14}
gate hrdata_18_low nand2 {A {pin u_control.u_slave.ahb_hrdata[18]$_DFFE_PP0P_/D} B {new revision_read_far_low}} "REVISION bit 18, cleared, low" header1
gate hrdata_18 inv {A {new hrdata_18_low}} "REVISION bit 18, cleared" header1
move {u_control.u_slave.ahb_hrdata[18]$_DFFE_PP0P_/D} {new hrdata_18}
