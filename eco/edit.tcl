# Metal-only ECO: netlist edits on spare cells

# The patch names its gates by spare kind. Each gate takes the free spare of
# that kind nearest to the pins and placed gates that it joins, so the
# nearest clusters are used first, and no spare farther than SPARE_REACH_UM
# from any of those. No cell is added, removed, moved or resized: a used
# spare's inputs leave its tie net for design nets, its output drives a new
# net, pins of the base netlist move between nets, and a patch bit's net
# moves between the outputs of its tie. The nets that change lose their
# wires here and are routed in a session of their own.

source flow/setup.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_UM) * $units}]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from a spare to the farthest of the points that it joins
proc farthest_pin {inst points} {
  lassign [center $inst] x y
  set farthest 0
  foreach point $points {
    set farthest [expr {max($farthest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return $farthest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

# Read the patch
set gates {}
set moves {}
set tie_moves {}
proc gate {name kind pins function {cluster ""}} {
  lappend ::gates [list $name $kind $pins $function $cluster]
}
proc move {pin source} {
  lappend ::moves [list $pin $source]
}
proc tie_move {tie from to} {
  lappend ::tie_moves [list $tie $from $to]
}
source $::env(PATCH)
puts "eco: patch [file tail $::env(PATCH)] with [llength $gates] gates, [llength $moves] moves and [llength $tie_moves] tie moves"

# Find instances by their names without escapes
set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc find_iterm {path} {
  set at [string last / $path]
  set name [string range $path 0 [expr {$at - 1}]]
  set pin [string range $path [expr {$at + 1}] end]
  if {![dict exists $::insts_by_name $name]} {
    stop "no instance $name"
  }
  set inst [dict get $::insts_by_name $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "no pin $pin on $name"
  }
  return $iterm
}

# Take stock of the spares
# A spare is free while every input is on the low output of a spare tie and
# its output is open.
set spare_ties {}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind number]} {
    continue
  }
  if {$kind eq "tie"} {
    lappend spare_ties $inst
    continue
  }
  dict lappend free $kind $inst
}

proc spare_state {inst} {
  set tie ""
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return [list used "its output drives [$net getName]"]
      }
      continue
    }
    if {$net eq "NULL"} {
      return [list used "[[$iterm getMTerm] getName] is open"]
    }
    set source [driver_of $net]
    if {$source eq "" || [[$source getMTerm] getName] ne "LO" || ![string match spare_*_tie_* [[$source getInst] getName]]} {
      return [list used "[[$iterm getMTerm] getName] is on [$net getName]"]
    }
    set tie [$source getInst]
  }
  return [list free $tie]
}

# Resolve the inputs that the base netlist gives, before any edit
proc resolve_pin {path} {
  set net [[find_iterm $path] getNet]
  if {$net eq "NULL"} {
    stop "pin $path is not connected"
  }
  return $net
}

set new_names [lmap gate $gates {lindex $gate 0}]
set sinks {}
foreach entry $moves {
  lassign $entry path source
  set iterm [find_iterm $path]
  if {[lindex $source 0] eq "new"} {
    if {[lindex $source 1] ni $new_names} {
      stop "move of $path takes [lindex $source 1], which no gate makes"
    }
    dict lappend sinks [lindex $source 1] [center $iterm]
  }
}
foreach entry $gates {
  lassign $entry name kind pins function
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "new"} {
      dict lappend sinks [lindex $source 1] {}
    }
  }
}

# Find the nets whose wires lie over each free spare's output
# Such a net must be routed again once the output is used (route.tcl), so
# the edit lists them beside each choice; the spare ties' own nets, routed
# again in any case, are left out. In release 1.4's layout one of them was
# a segment of the buffer's read bus (record r123).
set pin_margin [expr {round($::env(PIN_MARGIN_UM) * $units)}]
set output_boxes {}
dict for {kind insts} $free {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lappend output_boxes [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
        [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}] [$inst getName]]
    }
  }
}
set covered {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ne "met1"} continue
    foreach box $output_boxes {
      lassign $box x1 y1 x2 y2 name
      if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2
          && ![string match spare_*_tie_* [$net getName]]} {
        dict lappend covered $name [$net getName]
      }
    }
  }
}
puts "eco: [dict size $covered] of [llength $output_boxes] free spares have another net's wires over their output"

# Choose a spare for each gate
# Its place is weighed from the pins that it joins; a pinned map, as a
# second run over a changed layout would give, names the spares instead.
# Vertical wires run on met4, where a metal bridge can't cure an antenna
# fault, so the vertical distance to a spare counts SPARE_VERTICAL_WEIGHT
# times: 300 um runs north to the scorer's cluster broke the rule.
set pinned {}
if {[info exists ::env(PINNED_MAP)] && $::env(PINNED_MAP) ne ""} {
  set handle [open $::env(PINNED_MAP)]
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] gate_name cell
    dict set pinned $gate_name $cell
  }
  close $handle
}
set chosen {}
set placed {}
set missing {}
foreach entry $gates {
  lassign $entry name kind pins function cluster
  set points {}
  foreach {pin source} $pins {
    switch [lindex $source 0] {
      pin { lappend points [center [find_iterm [lindex $source 1]]] }
      new {
        if {[dict exists $placed [lindex $source 1]]} {
          lappend points [dict get $placed [lindex $source 1]]
        }
      }
      tie {}
      default { stop "gate $name: input $pin takes '$source'" }
    }
  }
  if {[dict exists $sinks $name]} {
    foreach point [dict get $sinks $name] {
      if {[llength $point]} { lappend points $point }
    }
  }
  foreach other $gates {
    lassign $other other_name other_kind other_pins
    if {[dict exists $placed $other_name] && "new $name" in [dict values $other_pins]} {
      lappend points [dict get $placed $other_name]
    }
  }
  if {![llength $points]} {
    if {[dict size $missing]} {
      dict incr missing $kind
      continue
    }
    stop "gate $name joins no pin with a place"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  if {[dict size $pinned]} {
    if {![dict exists $pinned $name]} {
      stop "the pinned map has no spare for gate $name"
    }
    set cell [dict get $pinned $name]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      stop "spare $cell of gate $name is missing from the layout"
    }
    if {![string match "spare_*_${kind}_*" $cell]} {
      stop "$cell is not a spare $kind, which gate $name needs: the cell would change"
    }
    lassign [spare_state $inst] state detail
    if {$state ne "free"} {
      stop "spare $cell of gate $name is already used: $detail"
    }
    set farthest [farthest_pin $inst $points]
    if {$farthest > $reach} {
      stop [format "spare %s of gate %s is %.1f um from a pin that it joins, beyond %s um" $cell $name \
        [expr {double($farthest) / $units}] $::env(SPARE_REACH_UM)]
    }
  } else {
    if {![dict exists $free $kind]} {
      stop "gate $name needs a spare $kind, a kind that the layout lacks: a cell would be added"
    }
    set inst ""
    set best 1e30
    foreach candidate [dict get $free $kind] {
      if {$cluster ne "" && ![string match "spare_${cluster}_*" [$candidate getName]]} continue
      if {[lindex [spare_state $candidate] 0] ne "free"} continue
      lassign [center $candidate] cx cy
      set distance [expr {abs($cx - $x) + $::env(SPARE_VERTICAL_WEIGHT) * abs($cy - $y)}]
      if {$distance < $best && [farthest_pin $candidate $points] <= $reach} {
        set best $distance
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      dict incr missing "$kind[expr {$cluster ne "" ? " in $cluster" : ""}]"
      continue
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  lassign [spare_state $inst] state tie
  dict set chosen $name [list $inst $tie]
  dict set placed $name [center $inst]
  lassign [center $inst] cx cy
  puts [format "eco: %-20s %-6s on %-26s %.1f um east, %.1f um north of its pins, farthest pin %.1f um%s" $name $kind \
    [$inst getName] [expr {double($cx - $x) / $units}] [expr {double($cy - $y) / $units}] \
    [expr {double([farthest_pin $inst $points]) / $units}] \
    [expr {[dict exists $covered [$inst getName]] ? ", output under [lsort -unique [dict get $covered [$inst getName]]]" : ""}]]
}
if {[dict size $missing]} {
  stop "no free spare within $::env(SPARE_REACH_UM) um for [join [lmap {kind count} $missing {list $count $kind}] {, }]"
}

# Resolve every input net before the first edit
set cells_before [cell_snapshot $block]
set resolved {}
foreach entry $gates {
  lassign $entry name kind pins function
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "pin"} {
      dict set resolved $name,$pin [resolve_pin [lindex $source 1]]
    }
  }
}
foreach entry $moves {
  lassign $entry path source
  if {[lindex $source 0] eq "pin"} {
    dict set resolved move,$path [resolve_pin [lindex $source 1]]
  }
}

# Check each tie move before the first edit
# The patch tie must be a tie cell of the design, its net on the output
# that the move leaves, and the other output open.
set tie_plan {}
foreach entry $tie_moves {
  lassign $entry tie_name from to
  if {![dict exists $insts_by_name $tie_name]} {
    stop "no patch tie $tie_name"
  }
  set tie [dict get $insts_by_name $tie_name]
  if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [string match spare_* $tie_name]} {
    stop "$tie_name is not a patch tie of the design: the cell would change"
  }
  if {[lsort [list $from $to]] ne {HI LO}} {
    stop "tie move of $tie_name from $from to $to: a tie has the outputs HI and LO"
  }
  set from_net [[$tie findITerm $from] getNet]
  set to_net [[$tie findITerm $to] getNet]
  if {$from_net eq "NULL"} {
    stop "patch tie $tie_name has nothing on $from: it was moved already"
  }
  if {$to_net ne "NULL" && [llength [$to_net getITerms]] + [llength [$to_net getBTerms]] > 1} {
    stop "patch tie $tie_name already drives [$to_net getName] from $to"
  }
  lappend tie_plan [list $tie $from $to $from_net $to_net]
}

# Give each tie output a net
proc tie_net {tie level} {
  set iterm [$tie findITerm [expr {$level eq "high" ? "HI" : "LO"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$tie getName]_$level"]
    $iterm connect $net
  }
  dict set ::touched [$net getName] $net
  return $net
}

proc nearest_tie {iterm} {
  lassign [center $iterm] x y
  set best 1e30
  set nearest ""
  foreach tie $::spare_ties {
    lassign [center $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tie
    }
  }
  return $nearest
}

# Release the used spares and the tie nets from dont-touch while they are
# wired, and hold them again afterwards
set held_nets {}
dict for {name pick} $chosen {
  [lindex $pick 0] setDoNotTouch 0
}
set held_ties {}
foreach tie $spare_ties {
  if {[$tie isDoNotTouch]} {
    $tie setDoNotTouch 0
    lappend held_ties $tie
  }
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

# Make the output nets of the gates
set touched {}
set outputs {}
foreach entry $gates {
  lassign $entry name kind pins function
  set net [odb::dbNet_create $block "eco_$name"]
  if {$net eq "NULL"} {
    stop "net eco_$name exists already"
  }
  $net setSigType SIGNAL
  dict set outputs $name $net
  dict set touched [$net getName] $net
}

# Wire each spare
set used_table {}
foreach entry $gates {
  lassign $entry name kind pins function
  lassign [dict get $chosen $name] inst tie
  set input_pins {}
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $outputs $name]
      continue
    }
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    lappend input_pins [[$iterm getMTerm] getName]
  }
  if {[lsort $input_pins] ne [lsort [dict keys $pins]]} {
    stop "gate $name gives pins [lsort [dict keys $pins]], but [$inst getName] has [lsort $input_pins]"
  }
  foreach {pin source} $pins {
    switch [lindex $source 0] {
      pin { set net [dict get $resolved $name,$pin] }
      new { set net [dict get $outputs [lindex $source 1]] }
      tie { set net [tie_net $tie [lindex $source 1]] }
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster
  lappend used_table [list [$inst getName] $cluster [[$inst getMaster] getName] $function $name]
}

# Move the pins of the base netlist
set tie_uses {}
foreach entry $moves {
  lassign $entry path source
  set iterm [find_iterm $path]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  switch [lindex $source 0] {
    pin { set net [dict get $resolved move,$path] }
    new { set net [dict get $outputs [lindex $source 1]] }
    tie {
      set tie [nearest_tie $iterm]
      set net [tie_net $tie [lindex $source 1]]
      regexp {^spare_([a-z]+[0-9]+)_} [$tie getName] -> cluster
      dict lappend tie_uses [$tie getName] [list $cluster [[$tie getMaster] getName] "[lindex $source 1] constant at $path"]
    }
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Move each patch bit to the other output of its tie
# Synthesis gives the unused output a net of its own, which the other
# output then takes.
set rewired {}
foreach entry $tie_plan {
  lassign $entry tie from to net open_net
  set held [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$tie findITerm $from] disconnect
  if {$open_net ne "NULL"} {
    set open_held [$open_net isDoNotTouch]
    $open_net setDoNotTouch 0
    [$tie findITerm $to] disconnect
    [$tie findITerm $from] connect $open_net
    $open_net setDoNotTouch $open_held
    lappend ::rewired [$open_net getName]
  }
  [$tie findITerm $to] connect $net
  $net setDoNotTouch $net_held
  $tie setDoNotTouch $held
  dict set touched [$net getName] $net
  puts "eco: patch tie [$tie getName] moves net [$net getName] from $from to $to"
}

# List a tie that holds a design pin as used too
dict for {name uses} $tie_uses {
  lassign [lindex $uses 0] cluster master
  lappend used_table [list $name $cluster $master [join [lmap use $uses {lindex $use 2}] {, }] tie]
}

dict for {name pick} $chosen {
  [lindex $pick 0] setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach tie $held_ties {
  $tie setDoNotTouch 1
}

# Stop on a changed cell, or a net left without driver or load
if {[cell_snapshot $block] ne $cells_before} {
  stop "a cell was added, removed, moved or changed"
}
dict for {name net} $touched {
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {[driver_of $net] eq "" || $loads < 1} {
    stop "net $name is left with [llength [$net getITerms]] pins and no driver or load"
  }
}

# Drop the wires of every changed net
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used_table] spares used, [dict size $tie_uses] of them ties, [llength $moves] pins moved, [dict size $touched] nets to route"

# Write the edited layout and the tables
set handle [open $::env(ROUTE_NETS) w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $::env(REWIRED_NETS) w]
puts -nonewline $handle [join [lsort $rewired] \n]
close $handle
set handle [open $::env(USED_SPARES) w]
puts $handle "cell\tcluster\tmaster\tfunction"
foreach row $used_table {
  puts $handle [join [lrange $row 0 3] \t]
}
close $handle
set handle [open $::env(SPARE_MAP) w]
puts $handle "gate\tcell"
foreach row $used_table {
  if {[lindex $row 4] ne "tie"} {
    puts $handle "[lindex $row 4]\t[lindex $row 0]"
  }
}
close $handle
write_def $::env(OUT_DEF)
