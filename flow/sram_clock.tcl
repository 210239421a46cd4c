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

# Find the instance that drives a net, or NULL
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Read the rising arrival of a clock at a pin for one corner, midway between
# early and late as the clock tree report reads it
proc clock_arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] for $corner"
  }
  expr {($early + $late) / 2}
}

# Choose the feed of each SRAM clock buffer by the arrivals it gives
# A buffer fed from far away arrives after the registers, and the net one
# level up is about a buffer's delay earlier. Each buffer tries its feed and
# the three nets above it, each with every given size of buffer, reads the
# arrival at its SRAM pins at both corners, and keeps the feed and size that
# leave them nearest the registers' range, narrowed by the guard in ns
# against later repair, then nearest their mean. A slew at the pin over the
# limit at the slow corner counts a tenth as much as time outside the range,
# since the clock pins of the far port lie up to 860 um from any row. A slew
# over its own limit at any load of the feed counts in full: a far buffer
# hung on a net of the tree slowed the leaf buffers beside it (record r84).
proc tune_sram_clocks {clock sizes guard max_slew max_feed_slew} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *sram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers $pin
  }
  foreach corner {slow fast} {
    set times [lmap pin $registers {clock_arrival $corner $pin}]
    set low($corner) [tcl::mathfunc::min {*}$times]
    set high($corner) [tcl::mathfunc::max {*}$times]
    set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach buffer [$block getInsts] {
    set name [$buffer getName]
    if {![string match *_buffer $name] && ![string match *_relay $name]} continue
    set input [$buffer findITerm A]
    set driver [net_driver_inst [$input getNet]]
    if {$driver ne "NULL" && [string match *_relay [$driver getName]]} continue

    # Find the SRAM clock pins behind it, through the pin's own buffer
    set sram_pins {}
    set stages [list [[$buffer findITerm X] getNet]]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match *_buffer [[$iterm getInst] getName]]} {
        lappend stages [[[$iterm getInst] findITerm X] getNet]
      }
    }
    foreach stage $stages {
      foreach iterm [$stage getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          lappend sram_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }

    # List the feed and up to three nets above it
    set feeds [list [$input getNet]]
    for {set level 0} {$level < 3} {incr level} {
      set driver ""
      foreach other [[lindex $feeds end] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf* [[$driver getMaster] getName]]} break
      lappend feeds [[$driver findITerm A] getNet]
    }

    # Score each feed and size: time outside the range first, distance from
    # the mean next
    set best ""
    foreach feed $feeds {
      foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        set outside 0.0
        set off 0.0
        foreach load [get_pins -of_objects [get_nets [$feed getName]] -filter "direction==input"] {
          set outside [expr {$outside + max(0.0, [get_property $load slew_max_rise] - $max_feed_slew)}]
        }
        foreach pin $sram_pins {
          set outside [expr {$outside + 0.1 * max(0.0, [get_property $pin slew_max_rise] - $max_slew)}]
          foreach corner {slow fast} {
            set time [clock_arrival $corner $pin]
            set outside [expr {$outside + max(0.0, $time - $high($corner) + $guard, $low($corner) + $guard - $time)}]
            set off [expr {$off + abs($time - $mean($corner))}]
          }
        }
        if {$best eq "" || $outside < $best_outside - 1e-4 || (abs($outside - $best_outside) <= 1e-4 && $off < $best_off)} {
          set best $feed
          set best_size $size
          set best_outside $outside
          set best_off $off
        }
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    $input disconnect
    $input connect $best
    puts [format "%s as %s fed from %s, %.3f ns outside the registers' range" $name $best_size [$best getName] $best_outside]
  }
  estimate_parasitics -placement
}

# Give each SRAM clock pin a buffer of its own beside it, as a leaf
# The buffer takes its input from the net that drives the nearest leaf
# buffer of the clock, so that it stands at the level of the leaf buffers and
# the pin arrives with the registers, and the pin's edge stays short whatever
# the length of the wire to the tree. The clock pin of a port whose chip
# select is tied off gets a buffer of its own as well, so that its wire round
# the macro loads no pin in use. Where the pin lies deep in a gap without
# rows, the buffer is legalized at the nearest row. A pin farther than the
# relay reach from the tree is fed through a relay buffer beside the tree.
proc buffer_sram_clocks {pins buffer_cell clearance relay_cell relay_reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set gap [expr {int($clearance * 1000)}]
  foreach entry $pins {
    lassign $entry iterm root pin_name
    set inst [$iterm getInst]

    # Place the buffer just outside the pin's edge
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    lassign [beside_pin $box $x $y $gap [$master getWidth] [$master getHeight]] x y

    # Feed it from the net above the nearest leaf buffer
    set best ""
    set best_distance 1e30
    foreach net [ungated_leaf_nets $root] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no leaf net of $root for [$inst getName]"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set name [string map {"\[" "" "\]" ""} "[$inst getName]_${pin_name}_buffer"]

    # Relay a far pin's clock from a buffer beside the tree
    # Hung straight on a tree net, the long wire to a far pin slows the leaf
    # buffers on that net.
    if {$best_distance / 1000.0 > $relay_reach} {
      set relay [odb::dbInst_create $block [[ord::get_db] findMaster $relay_cell] "${name}_relay"]
      set relay_net [odb::dbNet_create $block "${name}_relay_net"]
      $relay_net setSigType CLOCK
      [$relay findITerm A] connect $feed
      [$relay findITerm X] connect $relay_net
      lassign [[$best getInst] getLocation] relay_x relay_y
      $relay setLocation $relay_x $relay_y
      $relay setPlacementStatus PLACED
      set group [group_at $relay_x $relay_y]
      if {$group ne "NULL"} {
        $group addInst $relay
      }
      set feed $relay_net
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [group_at $x $y]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    puts [format "%s/%s on its own buffer, fed from %s, %.1f um from the leaf buffer" [$inst getName] $pin_name [$feed getName] [expr {$best_distance / 1000.0}]]
  }
}
