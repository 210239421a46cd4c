# Reset trees

# Find the output mux of a reset synchronizer by the name of its second stage
# Synthesis leaves the mux outside the synchronizer's name, so it is found as
# the mux that the second stage feeds.
proc reset_mux {synchronizer} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match "${synchronizer}.stage2*" [$inst getName]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 1} {
    error "reset tree: $synchronizer has [llength $stages] second stages"
  }
  set muxes {}
  foreach iterm [[[[lindex $stages 0] findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__mux2* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "reset tree: $synchronizer feeds [llength $muxes] output muxes"
  }
  return [lindex $muxes 0]
}

# Tell a buffer or inverter by its master
proc reset_repeater {inst} {
  regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName] -> kind
  if {![info exists kind]} {
    return none
  }
  expr {[string match *inv $kind] ? "inverter" : "buffer"}
}

# Take the buffers and inverter pairs that synthesis put on a reset net off it
# Every load behind them is moved onto the net itself, so that the tree sees
# every reset pin. A load behind an odd number of inverters has the other
# polarity and stops the stage.
proc flatten_reset_net {net} {
  set pending [list [list $net 0]]
  set loads {}
  set removed {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current polarity
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [reset_repeater $inst]
      if {$kind eq "none"} {
        if {$polarity} {
          error "reset tree: [$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted"
        }
        lappend loads $iterm
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend pending [list [$pin getNet] [expr {$kind eq "inverter" ? !$polarity : $polarity}]]
        }
      }
      lappend removed $inst
    }
  }

  # Move the loads and drop the cells between
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $removed {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set inner [$pin getNet]
        $pin disconnect
        odb::dbNet_destroy $inner
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "reset tree: [$net getName] takes [llength $loads] loads, [llength $removed] synthesis repeaters removed"
  return $loads
}

# Span of a set of nodes {pin x y}, as width plus height in um
proc node_span {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}

# Cut a set of nodes in halves along the longer side until each part fits
proc group_nodes {nodes fanout reach} {
  if {[llength $nodes] <= $fanout && [node_span $nodes] <= $reach} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  concat [group_nodes [lrange $sorted 0 [expr {$half - 1}]] $fanout $reach] \
    [group_nodes [lrange $sorted $half end] $fanout $reach]
}

# Put a buffer at a place and connect its output to the given input pins
proc place_tree_buffer {master name x y pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Build the tree of one synchronized reset from its loads up to the synchronizer
# Each level groups the nodes below it by place, within the level's fanout
# and reach {fanout reach_um}, and puts a buffer at each group's centre. The
# levels go on until the nodes, with the synchronizer's mux, fit the next
# level's group. A root buffer beside the mux then drives them, so that the
# mux, a mux2_1 on the bus side, drives a few microns only. Every buffer
# takes the smallest of the given cells that keeps the slew at its loads
# within the target at the slow corner. Every buffer starts as the largest
# cell and they are sized from the root down, so that a buffer's load can
# only fall after it is sized.
proc build_reset_tree {synchronizer levels cells slew max_wire} {
  set block [ord::get_db_block]
  set mux [reset_mux $synchronizer]
  set root_net [[$mux findITerm X] getNet]
  set loads [flatten_reset_net $root_net]
  if {[llength $loads] == 0} {
    error "reset tree: $synchronizer drives no loads"
  }
  lassign [$mux getLocation] mux_x mux_y
  set largest [[ord::get_db] findMaster [lindex $cells end]]

  # Group the loads level by level
  set nodes [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set buffers {}
  set level 0
  while 1 {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] fanout reach
    set with_mux [concat $nodes [list [list $mux $mux_x $mux_y]]]
    if {[llength $nodes] <= $fanout && [node_span $with_mux] <= $reach} break
    incr level
    set index 0
    set parents {}
    foreach group [group_nodes $nodes $fanout $reach] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
      set pins [lmap node $group {lindex $node 0}]
      set buffer [place_tree_buffer $largest "${synchronizer}.reset_tree${level}_$index" $x $y $pins]
      lappend parents [list [$buffer findITerm A] $x $y]
      dict lappend buffers $level $buffer
      incr index
    }
    puts "reset tree: $synchronizer level $level has [llength $parents] buffers for [llength $nodes] nodes (fanout $fanout, reach $reach um)"
    if {[llength $parents] == [llength $nodes] && $level >= [llength $levels]} {
      error "reset tree: $synchronizer has nodes further apart than the last level's reach of $reach um"
    }
    set nodes $parents
  }

  # Drive the top level from a root buffer beside the mux
  set pins [lmap node $nodes {lindex $node 0}]
  set root [place_tree_buffer $largest "${synchronizer}.reset_tree_root" $mux_x $mux_y $pins]
  [$root findITerm A] connect $root_net
  if {[$mux getGroup] ne "NULL"} {
    [$mux getGroup] addInst $root
  }
  dict lappend buffers [incr level] $root
  puts "reset tree: $synchronizer root drives [llength $nodes] nodes, depth $level"

  # Relay each load that stands more than max_wire um from its driver
  # A group of the top levels can span 1,400 um, and the root then drove
  # 1,420 um of routed wire to a node at the far end of the strip, 0.758 ns
  # at ss against the sign-off's 0.75 ns (record r99). A relay halfway
  # splits such a wire, and again until every wire of the tree is short.
  set relays {}
  set relay_index 0
  for {set depth $level} {$depth >= 1} {incr depth -1} {
    set drivers [dict get $buffers $depth]
    while {[llength $drivers]} {
      set driver [lindex $drivers 0]
      set drivers [lrange $drivers 1 end]
      lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
      foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 <= $max_wire} continue
        set relay_x [expr {($x + $driver_x) / 2}]
        set relay_y [expr {($y + $driver_y) / 2}]
        set relay [place_tree_buffer $largest "${synchronizer}.reset_tree_relay_$relay_index" $relay_x $relay_y [list $iterm]]
        [$relay findITerm A] connect [[$driver findITerm X] getNet]
        dict lappend relays $depth $relay
        lappend drivers $relay
        incr relay_index
      }
    }
  }
  puts "reset tree: $synchronizer has $relay_index relays on wires over $max_wire um"

  # Size the buffers from the root down, each level's relays after it
  estimate_parasitics -placement
  set masters [lmap cell $cells {[ord::get_db] findMaster $cell}]
  set over 0
  for {set depth $level} {$depth >= 1} {incr depth -1} {
    set stage [dict get $buffers $depth]
    if {[dict exists $relays $depth]} {
      lappend stage {*}[dict get $relays $depth]
    }
    foreach buffer $stage {
      set output [get_pins [$buffer getName]/X]
      foreach master $masters {
        $buffer swapMaster $master
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $slew} break
      }
      if {$worst > $slew} {
        puts [format "reset tree: %s reaches %.3f ns over the %.2f ns target" [$buffer getName] $worst $slew]
        incr over
      }
    }
  }

  # Keep the tree from later repair
  set tree_cells [concat {*}[dict values $buffers] {*}[dict values $relays]]
  foreach buffer $tree_cells {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  $root_net setDoNotTouch 1
  set sizes {}
  foreach buffer $tree_cells {
    dict incr sizes [[$buffer getMaster] getName]
  }
  puts "reset tree: $synchronizer has [llength $tree_cells] buffers in $level levels for [llength $loads] loads, $over over the slew target ($sizes)"
}
