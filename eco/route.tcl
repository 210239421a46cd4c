# Metal-only ECO: routing of the changed nets

# The router also moves wires of nets that it was not asked to route, so
# every other net is held as a special net, its wires turned into special
# wires that the router keeps and spaces from. Only the nets in ROUTE_NETS
# stay ordinary and get routed. The routed wires are then spliced into the
# edited layout, and this session's database is dropped.

source flow/setup.tcl
source $::env(PNR_STEPS)
read_views
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

# Read the nets to route
set handle [open $::env(ROUTE_NETS)]
set route_nets [split [string trim [read $handle]] \n]
close $handle
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name to route"
  }
  if {[$net getWire] ne "NULL"} {
    stop "net $name still has wires"
  }
}

# Free the pins of the changed nets
# A spare's output or a patch tie's moved output, open in the base layout,
# lies under the met1 wires that were routed over it, which leave the
# router no access point. Nets with a
# met1 wire or a via across such a pin are routed again too, and clock nets
# are never freed. The inputs were reached by the tie nets before.
set margin [expr {round($::env(PIN_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set pin_boxes {}
foreach name $route_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set tie [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
    if {!([string match spare_* [$inst getName]] || $tie) || ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set freed {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getName] in $route_nets} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ne "met1"} continue
    foreach box $pin_boxes {
      lassign $box x1 y1 x2 y2 pin
      if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
        dict lappend freed [$net getName] $pin
        break
      }
    }
    if {[dict exists $freed [$net getName]]} break
  }
}
dict for {name pins} $freed {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  lappend route_nets $name
  puts "eco: net $name freed from [lsort -unique $pins]"
}
puts "eco: [dict size $freed] nets freed from [llength $pin_boxes] pins of the changed nets"

# Free the nets round an earlier attempt's markers
# Where a first attempt left markers between the changed nets, the held
# wires left them no room. A second attempt gives the router every net
# that has a wire or via within FREE_MARGIN_UM of such a marker, clock nets
# aside.
if {[info exists ::env(FREE_AROUND)] && $::env(FREE_AROUND) ne ""} {
  if {![file exists $::env(FREE_AROUND)]} {
    stop "no marker report $::env(FREE_AROUND) to free nets around"
  }
  set grow [expr {round($::env(FREE_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
  set marker_boxes {}
  set handle [open $::env(FREE_AROUND)]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      set units [$block getDbUnitsPerMicron]
      lappend marker_boxes [list [expr {round($x1 * $units) - $grow}] [expr {round($y1 * $units) - $grow}] \
        [expr {round($x2 * $units) + $grow}] [expr {round($y2 * $units) + $grow}]]
    }
  }
  close $handle
  if {![llength $marker_boxes]} {
    stop "no marker read from $::env(FREE_AROUND)"
  }
  set around 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getName] in $route_nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $shapes begin $wire
    while {!$hit && [$shapes next $shape]} {
      foreach box $marker_boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      lappend route_nets [$net getName]
      incr around
      puts "eco: net [$net getName] freed round a marker"
    }
  }
  puts "eco: $around nets freed round [llength $marker_boxes] markers of the earlier attempt"
}
set handle [open $::env(ROUTED_NETS) w]
puts $handle [join [lsort $route_nets] \n]
close $handle

# Hold every other net as a special net
# A held net keeps no non-default rule, so the wider spacing of a clock
# net's rule is kept by a blockage round each of its wires, grown by the
# difference between the rule's spacing and the layer's own.
proc keep_rule_spacing {block net shape} {
  set rule [$net getNonDefaultRule]
  set layer [$shape getTechLayer]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$grow <= 0} {
    return 0
  }
  lappend ::spacing_blockages [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $grow}] \
    [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
}
set held {}
set spacing_blockages {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {[$net getNonDefaultRule] ne "NULL"} {
          keep_rule_spacing $block $net $shape
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held, [llength $route_nets] to route, [llength $spacing_blockages] blockages keep rule spacing"


# Bridge the antenna violations on the changed nets
proc antenna_nets {route_nets} {
  set nets {}
  foreach name $route_nets {
    if {[check_antennas -net $name] > 0} {
      lappend nets $name
    }
  }
  return $nets
}

# Route the changed nets
# The router's own antenna cure may add diodes, which a metal-only change
# can't take, so antennas are cured with metal bridges alone.
set top_layer $::env(ECO_TOP_LAYER)
# No clock net is routed again, so its layers only bound the setting
set_routing_layers -signal met1-$top_layer -clock met2-$top_layer
# The held wires fill the spare cluster's met1 to one track short, so the
# global route may end with that overflow; the detailed route must still end
# with no marker, which the stage checks below.
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -skip_antennas -verbose 1
set violating [antenna_nets $route_nets]
puts "eco: antenna violations on [llength $violating] nets: $violating"
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [llength $violating]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -skip_antennas -verbose 1
  set violating [antenna_nets $route_nets]
  puts "eco: antenna violations after bridging round $round on [llength $violating] nets: $violating"
}

# Drop the spacing blockages, which overlap held wires, and count markers
foreach obstruction $spacing_blockages {
  odb::dbObstruction_destroy $obstruction
}
set markers [count_route_markers $::env(DRC_REPORT)]
puts "eco: route markers $markers"

# Stop on what the ECO can't take
set cells [llength [$block getInsts]]
if {$cells != $cell_count} {
  stop "the router changed the cell count from $cell_count to $cells"
}
if {[llength $violating]} {
  foreach name $violating {
    check_antennas -net $name -verbose
  }
  stop "antenna violations left on $violating"
}
if {$markers != 0} {
  stop "$markers route markers left, see $::env(DRC_REPORT)"
}

# Save the routed nets alone
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(OUT_DEF)
