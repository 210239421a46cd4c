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
# Setup is repaired to 0.25 ns. The router's timer gave the half-cycle read
# from the buffer banks into the code tables 0.15 ns more than the sign-off
# at 90 MHz (+0.16 against +0.007 ns, record r118), and fewer than 40
# endpoints stand within 0.5 ns at the sign-off.
repair_on_extracted_wires 3 0.25 0.05 $::env(RC_RULES) $::env(ECO_MINUTES)

# Repair twice more on the slow corner's wires
# The sign-off reads the slow corner on the maximum RC rules, which put four
# pins 0.005 to 0.04 ns over the 0.75 ns slew limit that the nominal rules
# had kept under 0.65 ns (record r85). A round's new wires are checked only
# by the next round: a repeater that legalizing put 400 um from its net left
# 1,354 um of wire and 0.90 ns of slew at two SRAM input drivers (record r90).
repair_on_extracted_wires 2 0.25 0.05 $::env(RC_RULES_SLOW) $::env(ECO_MINUTES)

# Strengthen the cells beside the SRAM pins that drive detoured wires
# Repair leaves these cells alone. The relay of buf_bank3's din012 driver
# drove 0.226 pF of wire round the crowded gap, 0.77 ns at the driver's input
# at ss against the sign-off's 0.75 ns (record r105). Any such cell whose
# loads see more than 0.65 ns on the slow corner's wires takes a buf_16, and
# the nets of the cells that it and legalizing moved are routed again. Left
# to the repair's own round, two such nets stayed open.
set block [ord::get_db_block]

# Note where every cell stands
proc note_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Route again the nets of the given cells and of every cell that moved
proc route_moved_nets {block places changed minutes} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]
        && [lsearch -exact $changed $inst] < 0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_in_detail $minutes -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  return [dict size $touched]
}

set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set strengthened {}
foreach cell [get_cells {*_driver *_driver_feed}] {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set worst [get_property $output slew_max]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= 0.65 || [get_property $cell ref_name] eq "sky130_fd_sc_hd__buf_16"} continue
  lappend strengthened [list [$block findInst [get_full_name $cell]] $worst]
}
puts "pin cells strengthened: [llength $strengthened]"
if {[llength $strengthened]} {
  set places [note_places $block]
  global_route -start_incremental
  foreach entry $strengthened {
    lassign $entry inst worst
    $inst setDoNotTouch 0
    $inst swapMaster $strong
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    puts [format "pin cells: %s takes a buf_16, %.3f ns at its loads" [$inst getName] $worst]
  }
  detailed_placement
  foreach entry $strengthened {
    [lindex $entry 0] setPlacementStatus FIRM
  }
  global_route -end_incremental
  set changed [lmap entry $strengthened {lindex $entry 0}]
  puts "pin cells: [route_moved_nets $block $places $changed $::env(ECO_MINUTES)] nets routed again"
}

# Split the long wires whose loads still see over 0.70 ns at the slow corner
# A round of repair that loses setup is undone with its slew fixes, and a
# wire that the router led round a macro row can then stay over the
# sign-off's 0.75 ns: a delay cell fed over 1.5 mm of wire that went along
# the die's south edge saw 0.84 ns in release run r127. Each such load gets a
# buf_8 halfway between its driver and itself.
set split_limit 0.70
set split_length_um 400
extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
set splits {}
foreach net [get_nets *] {
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
  if {[[$db_net getWire] getLength] < $split_length_um * 1000} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $load slew_max]
    if {$slew > $split_limit} {
      lappend splits [list $load [lindex $drivers 0] $slew]
    }
  }
}
puts "long wires split: [llength $splits]"
if {[llength $splits]} {
  set places [note_places $block]
  set changed {}
  global_route -start_incremental
  set index 0
  foreach entry $splits {
    lassign $entry load driver slew
    set load_box [[$block findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
    set driver_box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    set x [expr {([$load_box xMin] + [$driver_box xMin]) / 2000.0}]
    set y [expr {([$load_box yMin] + [$driver_box yMin]) / 2000.0}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_full_name $load] \
      -location [list $x $y] -buffer_name slew_split_$index -net_name slew_split_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend changed $inst
    puts [format "slew split: %s at %.3f ns takes %s at (%.1f, %.1f) um" [get_full_name $load] $slew [$inst getName] $x $y]
    incr index
  }
  detailed_placement
  global_route -end_incremental
  puts "slew split: [route_moved_nets $block $places $changed $::env(ECO_MINUTES)] nets routed again"
}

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
