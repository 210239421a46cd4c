# Wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate signals on met2 and met3, where the long channel wires run.
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layer met3
