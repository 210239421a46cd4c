# Routing

source flow/corners.tcl
source flow/fill.tcl
source $::env(PNR_STEPS)
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route globally
# met1 keeps half its tracks for pin access, as in the congestion runs.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2-met4 0.2
global_route -allow_congestion -congestion_report_file $::env(OUT_DIR)/6_congestion.rpt

# Repair antennas on the global routes
# A margin of 30% under the ratios leaves room for what detailed routing
# changes, and the SRAM inputs count through the antenna area added to the
# run-time copy of their LEF.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# Report timing on the global routes
# No repair here: on these congested routes the estimates swing by several
# nanoseconds, and repair at this point added thousands of buffers for misses
# that the placed design did not have. Timing is repaired on extracted wires
# in the ECO stage instead.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT_DIR)/6_1_groute.odb

# Route in detail
# The routing time is bounded, because the channels overflow and the router
# would otherwise go on restarting. What is left shows in the violation report.
route_in_detail $::env(ROUTE_MINUTES) -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(OUT_DIR)/6_route_drc.rpt -verbose 1
write_db $::env(OUT_DIR)/6_2_droute.odb

# Fill the empty sites
fill_rows

# Check the wiring and antennas
check_antennas -report_file $::env(OUT_DIR)/6_route_antenna.rpt
puts "wiring faults: [count_wiring_faults]"

# Save
write_db $::env(OUT_DIR)/6_route.odb
