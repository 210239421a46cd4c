# Failing setup endpoints of the core clock

# Routed layouts are timed on the sign-off's parasitics, placed ones on
# estimates with ideal clocks (WIRES=placement)
set wires extracted
if {[info exists ::env(WIRES)]} {
  set wires $::env(WIRES)
}
if {$wires ni {extracted placement}} {
  error "endpoint report: WIRES is $wires, not extracted or placement"
}
source flow/corner_session.tcl
if {$wires eq "placement"} {
  source flow/rc.tcl
  estimate_parasitics -placement
}
puts "endpoint report: $session_setup"

# Write the worst path of every endpoint under the slack bound
set bound $::env(SLACK_BOUND)
set count $::env(ENDPOINT_COUNT)
report_checks -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 \
  -slack_max $bound -fields {input_pin fanout} -digits 4 > $::env(REPORT)
puts "endpoint report: worst path of each clk endpoint under $bound ns written to $::env(REPORT)"
report_worst_slack -max -digits 4
report_tns -digits 2
