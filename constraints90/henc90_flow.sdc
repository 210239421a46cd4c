# Further-HENC layout constraints, grade henc90
# Written by scripts/grade_constraints.py from constraints/henc_flow.sdc; do not edit.

# Start from the functional mode and free the test inputs, so that placement
# and repair also see the shift paths (hold above all) at the functional
# clock. Sign-off fixes both inputs by case analysis in each mode.
source constraints90/henc90_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Slew margin
# Repair reads its own extraction, which gave up to 0.79 ns at ss where the
# sign-off reads 0.75 ns as the limit (record r82), so the layout aims at
# 0.65 ns.
set_max_transition 0.65 [current_design]

# Scan enable
# The tester changes scan_en at a clock edge and holds it for whole cycles,
# so its tree to every flop gets the full period of each clock.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 0.0 $scan_enable
set_input_delay {*}$core -min 0.0 $scan_enable
set_input_delay {*}$bus -max 0.0 -add_delay $scan_enable
set_input_delay {*}$bus -min 0.0 -add_delay $scan_enable
