# SRAM clock pins on the register tree

# Take the SRAM clock pins off clk before the tree is built
proc detach_sram_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![string match clk* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend pins [list $iterm [$net getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "SRAM clock pins taken off the clock: [llength $pins]"
  return [lsort -index 2 $pins]
}

# Nets of the tree of one clock that drive registers, behind buffers alone
proc ungated_leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match sky130_fd_sc_hd__clkbuf* $name] || [string match sky130_fd_sc_hd__buf_* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      } elseif {[string match *df* $name]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf net of its clock
# A pin with no leaf within reach (port 1 of the north row, whose edge faces
# the die edge and whose port is tied off) shares the net of the macro's
# other clock pin, so that no clock wire crosses the macro.
proc attach_sram_clocks {pins {reach 150.0}} {
  set chosen {}
  foreach entry $pins {
    lassign $entry iterm root
    set inst [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net [ungated_leaf_nets $root] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no leaf net of $root for $inst"
    }
    if {$best_distance > $reach && [dict exists $chosen $inst]} {
      set best [dict get $chosen $inst]
    } else {
      dict set chosen $inst $best
    }
    $iterm connect $best
    puts [format "%s/%s on %s, nearest driver %.1f um" $inst [[$iterm getMTerm] getName] [$best getName] $best_distance]
  }
}
