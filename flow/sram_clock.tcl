# SRAM clock pins on the register tree

# Take the SRAM port gates off the clock before the tree is built
# Each used SRAM port is clocked through a gate of its own, which drives the
# macro's clock pin. The gates' clock inputs come off the clock here and are
# fed as leaves of the tree after it is built. A clock pin tied low (a port
# that is never used) is left alone, and any other driver stops the stage.
proc detach_sram_clocks {} {
  set ports {}
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match clk* $pin_name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "SRAM clocks: [$inst getName]/$pin_name is not connected"
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} {
        error "SRAM clocks: [$inst getName]/$pin_name has no driver on [$net getName]"
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match sky130_fd_sc_hd__conb* $master] && [[$driver getMTerm] getName] eq "LO"} {
        lappend idle "[$inst getName]/$pin_name"
        continue
      }
      if {![string match sky130_fd_sc_hd__sdlclkp* $master]} {
        error "SRAM clocks: [$inst getName]/$pin_name is driven by $master, not by a port gate"
      }
      set gate [$driver getInst]
      set clock_input [$gate findITerm CLK]
      set root [[$clock_input getNet] getName]
      $clock_input disconnect
      $net setSigType CLOCK
      lappend ports [list $clock_input $root $pin_name $iterm $gate]
    }
  }
  puts "SRAM clocks: [llength $ports] port gates taken off the clock, [llength $idle] clock pins tied low ([join $idle {, }])"
  return [lsort -index 2 $ports]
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

# Put a relay, and the buffer that it feeds, beside the driver of its feed
# The relay's input then adds a pin and a few microns to the tree net, and
# the long wire to the gate hangs on the relay's own buffer. The repeaters
# of that wire share its way to the gate evenly.
proc place_relay {relay drive repeats gate feed} {
  if {$relay eq "NULL" || $drive eq "NULL"} return
  set driver [net_driver_inst $feed]
  if {$driver eq "NULL"} return
  lassign [$driver getLocation] x y
  $relay setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  set drive_x [expr {$x + [[$driver getMaster] getWidth] + [[$relay getMaster] getWidth]}]
  $drive setLocation $drive_x $y
  lassign [$gate getLocation] gate_x gate_y
  set step 0
  foreach repeat $repeats {
    incr step
    $repeat setLocation {*}[along_path $drive_x $y $gate_x $gate_y [expr {$step / double([llength $repeats] + 1)}]]
  }

  # Let each cell join the region where it now stands, or leave its own
  foreach cell [concat [list $relay $drive] $repeats] {
    set group [group_at {*}[$cell getLocation]]
    if {[$cell getGroup] ne $group} {
      if {[$cell getGroup] ne "NULL"} {
        [$cell getGroup] removeInst $cell
      }
      if {$group ne "NULL"} {
        $group addInst $cell
      }
    }
  }
}

# Point at a share of the way from one place to another, along the row
# first and then across the rows, as the wire to a far port's gate runs
# along the strip and then down a gap or margin
proc along_path {from_x from_y to_x to_y share} {
  set along [expr {abs($to_x - $from_x)}]
  set across [expr {abs($to_y - $from_y)}]
  set way [expr {$share * ($along + $across)}]
  if {$way <= $along} {
    return [list [expr {round($from_x + ($to_x > $from_x ? 1 : -1) * $way)}] $from_y]
  }
  return [list $to_x [expr {round($from_y + ($to_y > $from_y ? 1 : -1) * ($way - $along))}]]
}

# Choose the feed of each SRAM clock pin by the arrivals it gives
# A gate fed from far away arrives after the registers, and the net one level
# up is about a buffer's delay earlier. Each pin's gate, or the relay in
# front of it, tries its feed, the output of the nearest tree buffer on it
# and the three nets above it, with every given cell of the relay and pair
# of sizes {gate buffer} of the pin's gate and buffer. It reads the arrival
# at the pin at both corners and keeps the choice that leaves it nearest the
# registers' range, narrowed by the guard in ns against later repair, then
# nearest their mean, or nearest the early or the late end of the range for
# the pins that match the early or the late patterns. A slew at the pin over
# the limit at the slow corner counts a tenth as much as time outside the
# range, since the clock pins of
# the far port lie up to 860 um from any row. A slew over the limit at the
# gate's clock input or at its repeater's, or over its own limit at any load
# of the feed, counts in full: a far buffer hung on a net of the tree slowed
# the leaf buffers beside it (record r84).
proc tune_sram_clocks {clock stages relays guard max_slew max_feed_slew {early_pins {}} {late_pins {}}} {
  lassign [list [lmap stage $stages {lindex $stage 0}] [lmap stage $stages {lindex $stage 1}]] gate_sizes sizes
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
    if {![string match *_buffer $name]} continue

    # Find the SRAM clock pins that the buffer drives
    set sram_pins {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend sram_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $sram_pins] == 0} continue

    # Walk up through the port gate, and its relay if any, to the tree
    set gate [net_driver_inst [[$buffer findITerm A] getNet]]
    if {$gate eq "NULL" || ![string match sky130_fd_sc_hd__sdlclkp* [[$gate getMaster] getName]]} {
      error "SRAM clocks: $name is not fed by a port gate"
    }
    set gate_clock [get_pins [$gate getName]/CLK]
    set input [$gate findITerm CLK]
    set driver [net_driver_inst [$input getNet]]
    set repeats {}
    set watched [list $gate_clock]
    while {$driver ne "NULL" && [string match *_relay_repeat* [$driver getName]]} {
      set repeats [linsert $repeats 0 $driver]
      lappend watched [get_pins [$driver getName]/A]
      set driver [net_driver_inst [[$driver findITerm A] getNet]]
    }
    set drive NULL
    if {$driver ne "NULL" && [string match *_relay_drive [$driver getName]]} {
      set drive $driver
      set driver [net_driver_inst [[$driver findITerm A] getNet]]
    }
    set relay NULL
    set relay_sizes {{}}
    if {$driver ne "NULL" && [string match *_relay [$driver getName]]} {
      set relay $driver
      set relay_sizes $relays
      set input [$driver findITerm A]
    }
    set tuned_names [list $name [$gate getName] [[$input getInst] getName]]
    if {$drive ne "NULL"} {
      lappend tuned_names [$drive getName]
    }
    set tuned [get_cells [lsort -unique $tuned_names]]
    unset_dont_touch $tuned

    # List the feed, the output of the nearest tree buffer that it drives,
    # and up to three nets above it
    set feeds [list [$input getNet]]
    lassign [[$input getInst] getLocation] input_x input_y
    set below ""
    set below_distance 1e30
    foreach other [[$input getNet] getITerms] {
      if {![$other isInputSignal]} continue
      set cell [$other getInst]
      if {$cell eq [$input getInst] || [$cell isDoNotTouch]} continue
      if {![string match sky130_fd_sc_hd__clkbuf* [[$cell getMaster] getName]]} continue
      lassign [$cell getLocation] x y
      set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
      if {$distance < $below_distance} {
        set below [[$cell findITerm X] getNet]
        set below_distance $distance
      }
    }
    if {$below ne ""} {
      lappend feeds $below
    }
    set upper [$input getNet]
    for {set level 0} {$level < 3} {incr level} {
      set driver ""
      foreach other [$upper getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf* [[$driver getMaster] getName]]} break
      set upper [[$driver findITerm A] getNet]
      lappend feeds $upper
    }

    # Score each feed and size: time outside the range first, distance from
    # the mean next
    set best ""
    foreach feed $feeds {
      place_relay $relay $drive $repeats $gate $feed
      foreach relay_size $relay_sizes {
        if {$relay ne "NULL"} {
          $relay swapMaster [[ord::get_db] findMaster $relay_size]
        }
        foreach gate_size $gate_sizes size $sizes {
          $gate swapMaster [[ord::get_db] findMaster $gate_size]
          $buffer swapMaster [[ord::get_db] findMaster $size]
          $input disconnect
          $input connect $feed
          estimate_parasitics -placement
          set outside 0.0
          set off 0.0
          foreach load [get_pins -of_objects [get_nets [$feed getName]] -filter "direction==input"] {
            set outside [expr {$outside + max(0.0, [get_property $load slew_max_rise] - $max_feed_slew)}]
          }
          foreach pin $watched {
            set outside [expr {$outside + max(0.0, [get_property $pin slew_max_rise] - $max_slew)}]
          }
          foreach pin $sram_pins {
            set outside [expr {$outside + 0.1 * max(0.0, [get_property $pin slew_max_rise] - $max_slew)}]
            set aim mean
            foreach pattern $early_pins {
              if {[string match $pattern [get_full_name $pin]]} { set aim early }
            }
            foreach pattern $late_pins {
              if {[string match $pattern [get_full_name $pin]]} { set aim late }
            }
            foreach corner {slow fast} {
              set time [clock_arrival $corner $pin]
              set outside [expr {$outside + max(0.0, $time - $high($corner) + $guard, $low($corner) + $guard - $time)}]
              set target [dict get [dict create mean $mean($corner) early [expr {$low($corner) + $guard}] \
                late [expr {$high($corner) - $guard}]] $aim]
              set off [expr {$off + abs($time - $target)}]
            }
          }
          if {$best eq "" || $outside < $best_outside - 1e-4 || (abs($outside - $best_outside) <= 1e-4 && $off < $best_off)} {
            set best $feed
            set best_relay_size $relay_size
            set best_gate_size $gate_size
            set best_size $size
            set best_outside $outside
            set best_off $off
          }
        }
      }
    }
    if {$relay ne "NULL"} {
      $relay swapMaster [[ord::get_db] findMaster $best_relay_size]
    }
    place_relay $relay $drive $repeats $gate $best
    $gate swapMaster [[ord::get_db] findMaster $best_gate_size]
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    $input disconnect
    $input connect $best
    set_dont_touch $tuned
    puts [format "%s as %s behind %s%s, fed from %s, %.3f ns outside the registers' range" $name $best_size $best_gate_size \
      [expr {$relay ne "NULL" ? " and a $best_relay_size relay" : ""}] [$best getName] $best_outside]
  }
  estimate_parasitics -placement
}

# Give each SRAM clock pin a buffer of its own beside it, behind its gate
# The port's gate stands beside the buffer and takes its clock from the net
# that drives the nearest leaf buffer of the clock, so that it stands at the
# level of the leaf buffers and the pin arrives with the registers, and the
# pin's edge stays short whatever the length of the wire to the tree. Where
# the pin lies deep in a gap without rows, both are legalized at the nearest
# row. A gate farther than the relay reach from the tree is fed through a
# relay buffer beside the tree, and one farther than the drive reach through
# a relay and a second buffer that drives the long wire, and that wire is
# repeated three times where it is longer than the repeat reach. The choice of
# feeds below moves relay and drive buffer beside the driver of the feed. The gate, the buffer and the relay are kept
# from later repair, which shrank a relay to a clkbuf_4 behind a 506 um wire
# in release 1.1.
proc buffer_sram_clocks {ports buffer_cell gate_cell clearance relay_cell relay_reach drive_reach repeat_reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set gap [expr {int($clearance * 1000)}]
  foreach entry $ports {
    lassign $entry clock_input root pin_name iterm gate
    set inst [$iterm getInst]

    # Place the buffer just outside the pin's edge
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    lassign [beside_pin $box $x $y $gap [$master getWidth] [$master getHeight]] x y

    # Feed the gate from the net above the nearest leaf buffer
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
    set kept {}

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
      lappend kept $relay
      set feed $relay_net

      # Drive a very long wire from a second cell beside the relay, so that
      # the relay may be a clock delay buffer
      if {$best_distance / 1000.0 > $drive_reach} {
        set drive [odb::dbInst_create $block [[ord::get_db] findMaster $relay_cell] "${name}_relay_drive"]
        set drive_net [odb::dbNet_create $block "${name}_relay_drive_net"]
        $drive_net setSigType CLOCK
        [$drive findITerm A] connect $relay_net
        [$drive findITerm X] connect $drive_net
        $drive setLocation $relay_x $relay_y
        $drive setPlacementStatus PLACED
        if {$group ne "NULL"} {
          $group addInst $drive
        }
        lappend kept $drive
        set feed $drive_net

        # Repeat the clock three times along a wire longer than the repeat
        # reach. The choice of feeds below takes the far read ports' relays
        # to nets near the root, about 2,100 um from their gates, and two
        # repeaters 710 um apart gave 168 ps at tt at their inputs on the
        # sign-off's wires, against 150 (record r118).
        set length [expr {(abs($x - $relay_x) + abs($y - $relay_y)) / 1000.0}]
        if {$length > $repeat_reach} {
          foreach step {1 2 3} {
            set repeat [odb::dbInst_create $block [[ord::get_db] findMaster $relay_cell] "${name}_relay_repeat$step"]
            set repeat_net [odb::dbNet_create $block "${name}_relay_repeat${step}_net"]
            $repeat_net setSigType CLOCK
            [$repeat findITerm A] connect $feed
            [$repeat findITerm X] connect $repeat_net
            lassign [along_path $relay_x $relay_y $x $y [expr {$step / 4.0}]] repeat_x repeat_y
            $repeat setLocation $repeat_x $repeat_y
            $repeat setPlacementStatus PLACED
            set repeat_group [group_at $repeat_x $repeat_y]
            if {$repeat_group ne "NULL"} {
              $repeat_group addInst $repeat
            }
            lappend kept $repeat
            set feed $repeat_net
          }
          puts [format "%s: %.1f um from the relay, repeated three times" $name $length]
        }
      }
    }

    # Put the buffer between the gate and the pin
    set gate_net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [group_at $x $y]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }

    # Place the gate beside the buffer and feed it
    $gate swapMaster $gate_master
    $clock_input connect $feed
    set gate_x [expr {$x + [$master getWidth]}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    set group [group_at $gate_x $y]
    if {$group ne "NULL" && [$gate getGroup] ne $group} {
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] removeInst $gate
      }
      $group addInst $gate
    }
    lappend kept $gate $buffer
    foreach cell $kept {
      set_dont_touch [get_cells [$cell getName]]
    }
    puts [format "%s/%s on its own buffer behind %s, fed from %s, %.1f um from the leaf buffer" \
      [$inst getName] $pin_name [$gate getName] [$feed getName] [expr {$best_distance / 1000.0}]]
  }
}
