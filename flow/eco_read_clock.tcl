# Read-port clock ECO: netlist edits

# Every SRAM clock pin of a read port that is tied off moves from the clock
# tree to the free low output of the tie cell that holds the port deselected.
# The buffers that fed the pin alone are left in place with their inputs on
# the same tie net, so that no cell is added, removed, moved or resized. The
# nets that change lose their wires here and are routed in a session of
# their own.

source flow/setup.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(TIE_REACH_UM) * $units}]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# A plain buffer: one input A and one output X
proc is_buffer {inst} {
  set names {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$mterm getName]
  }
  return [expr {[lsort $names] eq {A X}}]
}

proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

set cells_before [cell_snapshot $block]

# Find the tie output, the pin and the buffers of each bank
set plans {}
foreach bank $::env(ECO_BANKS) {
  set sram [$block findInst $bank.u_macro]
  if {$sram eq "NULL"} {
    stop "no SRAM instance $bank.u_macro"
  }
  set clock_pin [$sram findITerm clk1]
  set select_pin [$sram findITerm csb1]
  if {$clock_pin eq "NULL" || $select_pin eq "NULL"} {
    stop "$bank.u_macro has no clk1 or csb1 pin"
  }
  set select_net [$select_pin getNet]
  if {$select_net eq "NULL"} {
    stop "$bank.u_macro/csb1 is not connected"
  }
  set high [driver_of $select_net]
  if {$high eq "" || [[$high getMTerm] getName] ne "HI"} {
    stop "$bank.u_macro/csb1 is not driven by a tie-high output, so its read port is in use"
  }
  set tie [$high getInst]
  set low [$tie findITerm LO]
  if {$low eq "NULL"} {
    stop "tie cell [$tie getName] has no low output"
  }
  if {[$low getNet] ne "NULL"} {
    stop "the low output of [$tie getName] already drives [[$low getNet] getName]"
  }
  lassign [center $low] tie_x tie_y
  lassign [center $clock_pin] pin_x pin_y
  set distance [expr {abs($tie_x - $pin_x) + abs($tie_y - $pin_y)}]
  if {$distance > $reach} {
    stop "[$tie getName] lies [expr {$distance / $units}] um from $bank.u_macro/clk1, beyond $::env(TIE_REACH_UM) um: a placement ECO with a new tie cell is needed"
  }

  # Walk back from the pin through buffers that drive nothing else
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    stop "$bank.u_macro/clk1 is not connected"
  }
  if {[$clock_net getSigType] ne "CLOCK"} {
    stop "$bank.u_macro/clk1 is on [$clock_net getName], not on a clock net"
  }
  set chain {}
  set chain_nets {}
  set net $clock_net
  while {[load_count $net] == 1} {
    set source [driver_of $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      break
    }
    lappend chain [$source getInst]
    lappend chain_nets $net
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      stop "buffer [[$source getInst] getName] has no input net"
    }
  }
  if {[load_count $net] < 2 && [llength $chain]} {
    stop "the buffers of $bank.u_macro/clk1 end on [$net getName], which has no other load"
  }
  set tree_net [expr {[llength $chain] ? $net : $clock_net}]
  puts [format "eco: %s.u_macro/clk1 tie %s at %.1f um, buffers %s, tree net %s" $bank [$tie getName] \
    [expr {double($distance) / $units}] [lmap inst $chain {$inst getName}] [$tree_net getName]]
  lappend plans [list $bank $sram $clock_pin $low $chain $chain_nets $tree_net]
}

# Move the pins and the buffer inputs to the tie outputs
set route_nets {}
set removed_nets {}
foreach plan $plans {
  lassign $plan bank sram clock_pin low chain chain_nets tree_net
  set tie_net [odb::dbNet_create $block "$bank.u_macro_clk1_tie"]
  if {$tie_net eq "NULL"} {
    stop "net $bank.u_macro_clk1_tie exists already"
  }
  $tie_net setSigType SIGNAL
  $low connect $tie_net
  $clock_pin disconnect
  $clock_pin connect $tie_net
  foreach inst $chain {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $tie_net
    [$inst findITerm X] disconnect
  }
  foreach net $chain_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      stop "[$net getName] still has pins"
    }
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }

  # Reroute the tree net that lost a load
  if {[llength $chain]} {
    if {[$tree_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$tree_net getWire]
    }
    lappend route_nets [$tree_net getName]
  }
  lappend route_nets [$tie_net getName]
}

# Stop if a placed cell changed
set cells_after [cell_snapshot $block]
if {$cells_after ne $cells_before} {
  stop "the cells or their places changed"
}
puts "eco: [llength $cells_after] cells unchanged"
puts "eco: nets to route: $route_nets"
puts "eco: nets removed: $removed_nets"

# Save
set handle [open $::env(ROUTE_NETS) w]
puts $handle [join $route_nets \n]
close $handle
set handle [open $::env(REMOVED_NETS) w]
puts $handle [join $removed_nets \n]
close $handle
write_def $::env(OUT_DEF)
