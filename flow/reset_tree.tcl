# Reset trees

# Find the output select of a reset synchronizer
# Synthesis keeps the synchronizer's hierarchy, so the select is the one
# cell inside it, not a flop, whose output leaves it.
proc reset_mux {synchronizer} {
  set selects {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${synchronizer}.*" [$inst getName]] || [[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![string match "${synchronizer}.*" [[$load getInst] getName]]} {
          lappend selects $inst
          break
        }
      }
    }
  }
  set selects [lsort -unique $selects]
  if {[llength $selects] != 1} {
    error "reset tree: $synchronizer has [llength $selects] cells whose outputs leave it, expected one select"
  }
  return [lindex $selects 0]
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

# Cut a set of nodes in two halves along the longer side of its box
proc halve_nodes {nodes} {
  if {[llength $nodes] < 2} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Group a set of nodes by halving its parts until each part fits
# A part is halved only while it does not fit, unless even is set. Then
# every part is halved in the same round, so that the groups come in a power
# of two with counts that differ by at most one.
proc group_nodes {nodes fanout reach even} {
  set parts [list $nodes]
  while 1 {
    set over [lmap part $parts {expr {[llength $part] > $fanout || [node_span $part] > $reach}}]
    if {1 ni $over} {
      return $parts
    }
    set halves {}
    foreach part $parts misfit $over {
      if {$even || $misfit} {
        lappend halves {*}[halve_nodes $part]
      } else {
        lappend halves $part
      }
    }
    set parts $halves
  }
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

# Longest wire from a buffer's output to one of its loads, in um
proc longest_wire {buffer} {
  lassign [[$buffer findITerm X] getAvgXY] found driver_x driver_y
  set longest 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set longest [expr {max($longest, (abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0)}]
  }
  return $longest
}

# Build the tree of one synchronized reset from its loads up to the synchronizer
# Each level groups the nodes below it by place, within the level's fanout
# and reach {fanout reach_um}, and puts a buffer at each group's centre. The
# levels above the leaves halve their nodes evenly, and the last level
# repeats until one node, the top, is left. A root buffer beside the
# synchronizer's mux drives a trunk to the top in wires of at most max_wire
# um, so that the mux, a mux2_1 on the bus side, drives a few microns only.
# Every flop lies behind the root, the trunk, the top with its relays and
# one buffer of each level below it, and logic that takes the reset level
# hangs on the root itself. Every buffer takes the smallest of the
# given cells that keeps the slew at its loads within the target at the slow
# corner. Every buffer starts as the largest cell and they are sized from
# the root down, so that a buffer's load can only fall after it is sized.
proc build_reset_tree {synchronizer levels cells slew max_wire} {
  set mux [reset_mux $synchronizer]
  set root_net [[$mux findITerm X] getNet]
  set all_loads [flatten_reset_net $root_net]
  if {[llength $all_loads] == 0} {
    error "reset tree: $synchronizer drives no loads"
  }

  # Set aside the gates that take the reset level
  # A gate that takes the reset level as data must see its fall no later
  # than any flop that the reset clears, so it hangs on the root buffer's
  # output ahead of the tree. Flops that sample the level stay in the tree.
  set loads {}
  set hold_loads {}
  foreach iterm $all_loads {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend loads $iterm
    } else {
      lappend hold_loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "reset tree: $synchronizer drives no flops"
  }
  lassign [$mux getLocation] mux_x mux_y
  set largest [[ord::get_db] findMaster [lindex $cells end]]

  # Group the loads level by level up to the top
  set nodes [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set stages {}
  set level 0
  while {[llength $nodes] > 1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] fanout reach
    incr level
    set index 0
    set parents {}
    set stage {}
    foreach group [group_nodes $nodes $fanout $reach [expr {$level > 1}]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
      set pins [lmap node $group {lindex $node 0}]
      set buffer [place_tree_buffer $largest "${synchronizer}.reset_tree${level}_$index" $x $y $pins]
      lappend parents [list [$buffer findITerm A] $x $y]
      lappend stage $buffer
      incr index
    }
    puts "reset tree: $synchronizer level $level has [llength $parents] buffers for [llength $nodes] nodes (fanout $fanout, reach $reach um)"
    if {[llength $parents] == [llength $nodes] && $level >= [llength $levels]} {
      error "reset tree: $synchronizer has nodes further apart than the last level's reach of $reach um"
    }
    set stages [linsert $stages 0 $stage]
    set nodes $parents
  }

  # Relay the top's wires at their midpoints when they are long
  # The top of the core tree joins the two halves of the centre strip, and
  # its two wires of about 540 um kept even a buf_16 over the target. Each
  # wire of the top then gets a relay, so every load still sees the same
  # number of buffers.
  if {[llength $stages]} {
    set top_buffer [lindex $stages 0 0]
    set top_wire [longest_wire $top_buffer]
    if {$top_wire > $max_wire / 2} {
      set top_net [[$top_buffer findITerm X] getNet]
      lassign [[$top_buffer findITerm X] getAvgXY] found driver_x driver_y
      set stage {}
      foreach iterm [$top_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set relay [place_tree_buffer $largest "${synchronizer}.reset_tree_split_[llength $stage]" \
          [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] [list $iterm]]
        [$relay findITerm A] connect $top_net
        lappend stage $relay
      }
      set stages [linsert $stages 1 $stage]
      puts [format "reset tree: %s top wires of up to %.0f um split by %d relays" $synchronizer $top_wire [llength $stage]]
    }
  }

  # Run the trunk from a root beside the mux to the top
  # The mux can stand at either end of the strip, and a root wire of 1,420 um
  # reached 0.758 ns at ss against the sign-off's 0.75 ns (record r99).
  # Relays at equal steps on the line between the two keep each wire within
  # max_wire.
  lassign [lindex $nodes 0] top top_x top_y
  set trunk [expr {(abs($top_x - $mux_x) + abs($top_y - $mux_y)) / 1000.0}]
  set steps [expr {max(1, int(ceil($trunk / $max_wire)))}]
  set pins [list $top]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$mux_x + round(($top_x - $mux_x) * $step / double($steps))}]
    set y [expr {$mux_y + round(($top_y - $mux_y) * $step / double($steps))}]
    set relay [place_tree_buffer $largest "${synchronizer}.reset_tree_trunk_$step" $x $y $pins]
    set stages [linsert $stages 0 [list $relay]]
    set pins [list [$relay findITerm A]]
  }
  set root [place_tree_buffer $largest "${synchronizer}.reset_tree_root" $mux_x $mux_y [concat $pins $hold_loads]]
  [$root findITerm A] connect $root_net
  if {[llength $hold_loads]} {
    puts "reset tree: $synchronizer feeds [llength $hold_loads] logic pins from its root"
  }
  if {[$mux getGroup] ne "NULL"} {
    [$mux getGroup] addInst $root
  }
  set stages [linsert $stages 0 [list $root]]
  puts [format "reset tree: %s trunk runs %.0f um in %d wires to the top, depth %d" $synchronizer $trunk $steps [llength $stages]]

  # Check the wires against the limit
  # The levels' reach and the top's relays keep every wire within max_wire
  # on this die, so a longer wire means levels that do not suit the layout.
  set longest [tcl::mathfunc::max {*}[lmap buffer [concat {*}$stages] {longest_wire $buffer}]]
  if {$longest > $max_wire} {
    error [format "reset tree: %s has a wire of %.0f um, over %.0f um" $synchronizer $longest $max_wire]
  }

  # Size the buffers from the root down
  estimate_parasitics -placement
  set masters [lmap cell $cells {[ord::get_db] findMaster $cell}]
  set over 0
  foreach stage $stages {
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
  set tree_cells [concat {*}$stages]
  foreach buffer $tree_cells {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  $root_net setDoNotTouch 1
  set sizes {}
  foreach buffer $tree_cells {
    dict incr sizes [[$buffer getMaster] getName]
  }
  puts [format "reset tree: %s has %d buffers, depth %d, for %d loads and %d logic pins, longest wire %.0f um, %d over the slew target (%s)" \
    $synchronizer [llength $tree_cells] [llength $stages] [llength $loads] [llength $hold_loads] $longest $over $sizes]
}
