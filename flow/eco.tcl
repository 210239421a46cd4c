# Routed ECO

source flow/corners.tcl
source flow/fill.tcl
source $::env(PNR_STEPS)
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Count the markers that the routing left
# Mending is meant for the last few. Over the limit the route itself has not
# closed, and mending would only spend the time that the repair needs.
remove_decaps
set markers [count_route_markers $::env(OUT_DIR)/6_eco_drc_before.rpt]
puts "markers before: $markers"
set mend [expr {$markers <= $::env(ECO_MARKER_LIMIT)}]
if {$mend} {
  puts "markers after mending: [mend_route_markers]"
} else {
  puts "markers over $::env(ECO_MARKER_LIMIT): not mended"
}

# Repair timing, slew and load on extracted wires, routing each round again
repair_on_extracted_wires 3 0.05 0.05 $::env(RC_RULES) $::env(ECO_MINUTES)

# Repair twice more on the slow corner's wires
# The sign-off reads the slow corner on the maximum RC rules, which put four
# pins 0.005 to 0.04 ns over the 0.75 ns slew limit that the nominal rules
# had kept under 0.65 ns (record r85). A round's new wires are checked only
# by the next round: a repeater that legalizing put 400 um from its net left
# 1,354 um of wire and 0.90 ns of slew at two SRAM input drivers (record r90).
repair_on_extracted_wires 2 0.05 0.05 $::env(RC_RULES_SLOW) $::env(ECO_MINUTES)

# Repair antennas that the new wires broke
if {[check_antennas] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_placement
  route_in_detail $::env(ECO_MINUTES) -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
if {$mend} {
  puts "markers after mending: [mend_route_markers]"
}

# Fill the empty sites again
fill_rows

# Check
check_antennas -report_file $::env(OUT_DIR)/6_eco_antenna.rpt
puts "wiring faults: [count_wiring_faults]"
puts "markers: [count_route_markers $::env(OUT_DIR)/6_eco_drc.rpt]"

# Save
write_db $::env(OUT_DIR)/6_eco.odb
