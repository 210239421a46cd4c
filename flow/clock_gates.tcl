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
proc cluster_sinks {sinks max_sinks max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $span <= $max_span} {
    return [list $sinks]
  }
  lassign [halve_sinks $sinks] first second
  concat [cluster_sinks $first $max_sinks $max_span] [cluster_sinks $second $max_sinks $max_span]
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
