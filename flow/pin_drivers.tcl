# Drivers beside SRAM inputs and input ports

# Put a buffer between a pin and its net, at the given place in DBU
proc drive_pin {iterm master x y name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the group whose region holds a point, so that a cell put there may stay
proc group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# Tell whether a row starts under a cell of the given width at a point in DBU
proc row_at {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Find a place just outside a macro's edge beside a pin
# The pin's nearest edge comes first. An edge with no row beyond it, such as
# one on a die-edge strip, gives way to the next nearest, since legalizing
# would move the cell to any row, up to 780 um away (run r86).
proc beside_pin {box x y gap width height} {
  set along_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  set along_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set candidates [lsort -real -index 0 [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $along_y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $along_y] \
    [list [expr {$y - [$box yMin]}] $along_x [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $y}] $along_x [expr {[$box yMax] + $gap}]]]]
  foreach candidate $candidates {
    lassign $candidate distance place_x place_y
    if {[row_at $place_x $place_y $width]} {
      return [list $place_x $place_y]
    }
  }
  return [lrange [lindex $candidates 0] 1 2]
}

# Give every used input of every SRAM a buffer of its own just outside the pin
# The macro's Liberty tables stop at an input slew of 0.04 ns, so an edge that
# has crossed a channel would be read from an extrapolation. A buffer beside
# the pin keeps the edge short and the wire behind it off the macro's pin.
proc drive_sram_inputs {cell buffer_cell clearance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {int($clearance * 1000)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match clk* $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
      }
      if {$driver eq "" || [string match sky130_fd_sc_hd__conb* [$driver getName]]} continue
      lassign [$iterm getAvgXY] found x y

      # Step out beside the pin
      lassign [beside_pin $box $x $y $gap $width $height] x y
      set name "[$inst getName]_${pin}_driver"
      set buffer [drive_pin $iterm $master $x $y [string map {"\[" "" "\]" ""} $name]]
      set group [group_at $x $y]
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      incr count
    }
  }
  puts "SRAM input drivers: $count"
}

# Feed each SRAM input driver deep in a gap through a relay at the gap's mouth
# Repair cannot put its buffers in the pin cells' region, so the wire from the
# logic to a driver 270 um deep in a gap hung on one repair buffer, which
# legalizing had put at the next gap's mouth, 1,170 um of wire at 0.98 ns at
# the slow corner (record r90). The relay stands in the region's row nearest
# the centre strip and takes the wire down the gap.
proc relay_deep_drivers {relay_cell depth} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $relay_cell]
  set height [$master getHeight]
  set region [$block findRegion pin_cells]
  set group [lindex [$region getGroups] 0]
  set die [$block getDieArea]
  set reach [expr {int($depth * 1000)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match *_driver [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set mouth ""
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        if {[$box yMin] == [$die yMin]} {
          set mouth [expr {[$box yMax] - $height}]
        } else {
          set mouth [$box yMin]
        }
        break
      }
    }
    if {$mouth eq "" || abs($y - $mouth) <= $reach} continue
    set relay [drive_pin [$inst findITerm A] $master $x $mouth "[$inst getName]_feed"]
    $group addInst $relay
    incr count
  }
  puts "SRAM input drivers fed through a relay at the gap's mouth: $count"
}

# Move each port's buffer beside its pin
# A buffer that placement took away from its pin leaves a long wire on the
# port net, which no repair sees: an input's antenna ratio reached 2,273 at
# the buffer's gate (run r71), and an output's wire was repaired with a chain
# of small buffers (run r80). A buffer at a pin inside a unit's region joins
# that region, or the legalizer pushes it out again (r81).
proc keep_port_buffers_at_pins {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set cells [$net getITerms]
    if {[llength $cells] != 1} continue
    set buffer [[lindex $cells 0] getInst]
    if {![string match sky130_fd_sc_hd__*buf* [[$buffer getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set die [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {max([$die xMin], min($x, [$die xMax] - $width))}]
    set y [expr {max([$die yMin], min($y, [$die yMax] - $height))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [group_at $x $y]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr count
  }
  puts "port buffers moved to their pins: $count"
}

# Give a strong cell to each SRAM input driver that legalizing left far from
# its pin
# Pins deep in a gap without rows have their drivers at the gap's mouth, up to
# 480 um away, where a buf_4 gives over 0.3 ns at the slow corner.
proc size_far_drivers {reach far_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $far_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match *_driver [$inst getName]]} continue
    set output [$inst findITerm X]
    lassign [$output getAvgXY] found x y
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0 > $reach} {
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  puts "SRAM input drivers far from their pins, now $far_cell: $count"
}

# Give a strong cell to each port buffer that legalizing left far from its pin
# The bus pins sit on the die edge under a gap whose rows stop 40 um from its
# mouth, so their buffers stand at the mouth, up to 440 um from the pins.
proc size_far_port_buffers {reach far_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $far_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match sky130_fd_sc_hd__*buf* [[$buffer getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$buffer getLocation] x y
    if {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0 > $reach} {
      $buffer setDoNotTouch 0
      $buffer swapMaster $master
      $buffer setDoNotTouch 1
      incr count
    }
  }
  puts "port buffers far from their pins, now $far_cell: $count"
}

# Give every SRAM read data pin in use a buffer of its own just outside it
# The read data pins allow 27.6 fF, which about 150 um of wire takes, so the
# wire to the logic hangs on a buffer beside the pin.
proc drive_sram_outputs {cell buffer_cell clearance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {int($clearance * 1000)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} continue
      set pin [[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found x y

      # Step out beside the pin
      lassign [beside_pin $box $x $y $gap $width $height] x y
      set name [string map {"\[" "" "\]" ""} "[$inst getName]_${pin}_reader"]
      set buffer [odb::dbInst_create $block $master $name]
      set pin_net [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group [group_at $x $y]
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      incr count
    }
  }
  puts "SRAM read data buffers: $count"
}
