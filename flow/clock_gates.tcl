# Clock gates by register group

# Split a list of sinks {iterm x y} in two along the longer side of their box
proc halve_sinks {sinks} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Cut a group of sinks into clusters that one gate can drive on one net
# Each cluster starts from the westmost sink left and takes, one at a time,
# the sink that widens its box least, while the box's half perimeter stays
# within the span. Halving the group instead left release 1.2 with 1,462
# copies of 3.6 registers on average where 8 fit, each copy a clock pin of
# 4 fF on the tree and 2.3 uW of its own (record r113).
proc cluster_sinks {sinks max_sinks max_span} {
  set left [lsort -real -index 1 $sinks]
  set clusters {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set left [lrange $left 1 end]
    set cluster [list $seed]
    lassign [list [lindex $seed 1] [lindex $seed 2]] x1 y1
    lassign [list $x1 $y1] x2 y2
    while {[llength $cluster] < $max_sinks} {
      set best -1
      set best_span 1e30
      set index 0
      foreach sink $left {
        lassign $sink iterm x y
        if {$x - $x1 > $max_span} break
        set span [expr {max($x2, $x) - min($x1, $x) + max($y2, $y) - min($y1, $y)}]
        if {$span <= $max_span && $span < $best_span} {
          set best $index
          set best_span $span
        }
        incr index
      }
      if {$best < 0} break
      lassign [lindex $left $best] iterm x y
      lappend cluster [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]] x1 y1 x2 y2
    }
    lappend clusters $cluster
  }
  return $clusters
}

# Give each cluster of a gate's registers a copy of the gate, placed among them
# The copies share the gate's clock, enable and test enable, so they open and
# close together. A gate whose registers spread over the die otherwise drives
# a tree of its own, which arrives up to a nanosecond after the rest. Every
# gate and copy takes the given cell, strong enough to drive its cluster on
# one net within the slew limit.
proc split_clock_gates {max_sinks max_span gate_cell} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__sdlclkp* [$master getName]]} continue

    # Leave the SRAM port gates, taken off the clock, to the SRAM clock steps
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    incr gates
    $inst swapMaster $gate_master
    set master $gate_master
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    if {[llength $sinks] == 0} continue
    set clusters [cluster_sinks $sinks $max_sinks $max_span]
    set index 0
    foreach cluster $clusters {
      set xs [lmap sink $cluster {lindex $sink 1}]
      set ys [lmap sink $cluster {lindex $sink 2}]
      set x [expr {int(1000 * [tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int(1000 * [tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] addInst $gate
        }
        foreach pin {CLK GATE SCE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set cluster_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        $cluster_net setSigType CLOCK
        [$gate findITerm GCLK] connect $cluster_net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $cluster_net
        }
        incr copies
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: $gates, copies added: $copies"
}

# Move a load to another net, also where the load is kept from change
proc move_clock_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$kept} {
    $inst setDoNotTouch 1
  }
}

# Tell whether a net drives registers alone
proc registers_alone {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__(s?e?df|dl[xr])} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Count the clock buffers that a net drives
proc tree_cell_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clk*buf* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Split the clock nets whose loads see slow edges
# The tree builder holds the slew at the registers alone. Inside the trees,
# leaf buffers that drive 20 to 30 gate copies and trunk buffers that drive
# 8 to 10 loads across the strip gave up to 0.29 ns at ss, about 190 ps at
# tt, on release 1.2's first placement, and a gate copy of eight registers
# drove them at 140 ps at tt on release 1.3's first layout. Each tree buffer
# or gate whose loads see more than the target at the slow corner takes a
# copy of itself beside it, fed from the same nets, and the two share its
# loads by halves of their box. Loads kept from change, such as the SRAM
# port relays, move as the others. Passes repeat, since a copy loads the net
# above, until no cell is over or the passes run out. Long trunk wires are
# left to the tree builder's bound on the distance between its cells, since
# relays on some branches alone spread the arrivals: 1.07 ns of skew at ss
# against 0.38 ns. A net that drives eight tree cells or more is held to a
# share of the target, since its routed wire ran longer than the estimate:
# a clkbuf_16 driving 15 leaf buffers over 681 um of wire gave them 179 ps
# at tt on a first layout of release 1.3. Held so, every net of the trunk
# took 1.4 mW more of splits.
proc split_slow_clock_nets {target passes {trunk_share 0.9}} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set slow {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      set gate [string match sky130_fd_sc_hd__sdlclkp* $master_name]
      if {(!$gate && ![string match sky130_fd_sc_hd__clkbuf* $master_name]) || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm [expr {$gate ? "GCLK" : "X"}]] getNet]
      if {$net eq "NULL" || (!$gate && [$net getSigType] ne "CLOCK")} continue
      if {$gate && ![registers_alone $net]} continue
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= ([tree_cell_loads $net] >= $::env(CTS_WIDE_NET) ? $target * $trunk_share : $target)} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
      # A buffer or gate with one load gains nothing by a copy, which would
      # leave it driving nothing: it takes the strongest cell instead.
      if {[llength $sinks] == 1} {
        set strongest [[ord::get_db] findMaster [expr {$gate ? "sky130_fd_sc_hd__sdlclkp_4" : "sky130_fd_sc_hd__clkbuf_16"}]]
        if {[$inst getMaster] ne $strongest} {
          $inst swapMaster $strongest
        }
      } elseif {[llength $sinks] > 1} {
        lappend slow [list $inst $net $sinks]
      }
    }
    puts "clock nets: pass $pass, [llength $slow] tree buffers and gates with loads over $target ns"
    if {![llength $slow]} break

    foreach entry $slow {
      lassign $entry inst net sinks

      # Copy the buffer and give the copy the second half of the loads
      # A name that an earlier call took gets a count behind it.
      set suffix "_split$pass"
      set round 1
      while {[$block findInst "[$inst getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {
        incr round
        set suffix "_split${pass}_$round"
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
      set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm [expr {[$copy findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] connect $copy_net
      foreach sink [lindex [halve_sinks $sinks] 1] {
        move_clock_load [lindex $sink 0] $copy_net
      }
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
      }
    }
    detailed_placement
  }
}

# Register clock pins behind a clock net, through clock gates and buffers
proc clock_net_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sky130_fd_sc_hd__sdlclkp* [$master getName]] || [string match sky130_fd_sc_hd__clkbuf* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[$master getType] ne "BLOCK"} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

# Give each leaf buffer whose registers arrive early the smallest cell that
# keeps them within the target arrival and every pin behind it within the
# slew limit
# The registers behind heavy gate copies arrive latest, and leaves that
# drive registers alone or light copies come up to 0.3 ns earlier (record
# r114). A smaller cell delays the early leaves towards the rest, and costs
# less power than the cell that the tree builder chose.
proc balance_clock_leaves {max_slew quantile cells} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals {}
  set clocked {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
  puts [format "clock leaves: target arrival %.3f ns, the %.0f%% point of %d registers" $target [expr {100 * $quantile}] [llength $arrivals]]

  set resized 0
  set leaves 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $cells $master_name] < 0 || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {!$leaf} continue
    incr leaves
    # Leave the leaves of hclk, whose registers the target does not cover
    set registers [clock_net_registers $net]
    if {![llength $registers]} continue
    set foreign 0
    foreach pin $registers {
      if {![dict exists $clocked [get_full_name $pin]]} { set foreign 1 }
    }
    if {$foreign} continue
    set watched [concat $registers [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]]

    # Try each smaller cell in turn, and keep the last that holds
    set index [lsearch -exact $cells $master_name]
    set kept $master_name
    for {set smaller [expr {$index - 1}]} {$smaller >= 0} {incr smaller -1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $cells $smaller]]
      set latest 0.0
      set slowest 0.0
      foreach pin $registers {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      foreach pin $watched {
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
      }
      if {$latest > $target || $slowest > $max_slew} break
      set kept [lindex $cells $smaller]
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
    if {$kept ne $master_name} { incr resized }
  }
  puts "clock leaves: $resized of $leaves leaf buffers take a smaller cell"
}
