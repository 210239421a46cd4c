# Read-port clock ECO: final views

source flow/setup.tcl
source $::env(PNR_STEPS)
read_views
read_timing_views
read_def $::env(IN_DEF)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

# Check the SRAM clock pins
# The pins of the changed read ports must sit on a tie output, and every
# other SRAM clock pin must still take the core clock.
set tied 0
set clocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set name [$inst getName]/$pin
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      stop "$name is not connected"
    }
    set bank [regsub {\.u_macro$} [$inst getName] {}]
    if {$pin eq "clk1" && $bank in $::env(ECO_BANKS)} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}]
      if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne "LO"} {
        stop "$name is not on a tie-low output"
      }
      if {[llength [get_property [get_pins $name] clocks]]} {
        stop "$name still takes a clock"
      }
      incr tied
    } else {
      if {[get_name [get_property [get_pins $name] clocks]] ne "clk"} {
        stop "$name does not take the core clock"
      }
      incr clocked
    }
  }
}
puts "eco: $tied SRAM clock pins tied low, $clocked on the core clock"
if {$tied != [llength $::env(ECO_BANKS)]} {
  stop "$tied pins tied low, [llength $::env(ECO_BANKS)] expected"
}

# Check the spacing of the routed nets to nets with a non-default rule
# The router and the sign-off hold a rule net to the layer's spacing alone,
# so the wider spacing of the clock rule is measured here on the wires.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc box_spacing {a b} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b layer bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

set handle [open $::env(ROUTE_NETS)]
set route_nets [split [string trim [read $handle]] \n]
close $handle
set short_of_rule {}
set rule_nets 0
foreach rule_net [$block getNets] {
  set rule [$rule_net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule_net getName] in $route_nets} continue
  incr rule_nets
  set rule_boxes [wire_boxes $rule_net]
  foreach name $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "no routed net $name"
    }
    foreach box [wire_boxes $net] {
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer [lindex $box 0]]]
      if {$layer_rule eq "NULL"} continue
      set spacing [$layer_rule getSpacing]
      foreach other $rule_boxes {
        if {[lindex $other 0] ne [lindex $box 0]} continue
        set gap [box_spacing $box $other]
        if {$gap < $spacing} {
          lappend short_of_rule "$name [format %.3f [expr {$gap / 1000.0}]] um from [$rule_net getName] on [lindex $box 0]"
        }
      }
    }
  }
}
puts "eco: [llength $route_nets] routed nets against $rule_nets rule nets, [llength $short_of_rule] wires under the rule's spacing"
if {[llength $short_of_rule]} {
  stop "wires under a rule net's spacing: [lrange $short_of_rule 0 4]"
}

# Check antennas and route markers on the whole layout
set antennas [check_antennas -report_file $::env(OUT_DIR)/7_final_antenna.rpt]
set markers [count_route_markers $::env(OUT_DIR)/7_final_drc.rpt]
puts "eco: antenna violations $antennas, route markers $markers"
if {$antennas != 0 || $markers != 0} {
  stop "the layout has $antennas antenna violations and $markers route markers"
}

# Write the layout and netlist
write_db $::env(OUT_DIR)/7_final.odb
write_verilog $::env(OUT_DIR)/7_final.v
write_sdc $::env(OUT_DIR)/7_final.sdc
