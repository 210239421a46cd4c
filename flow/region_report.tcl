# Row use by region

source flow/setup.tcl
read_db $::env(IN_ODB)
source $::env(PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas reported
# A row counts where it lies inside an area's boxes; a cell counts in the
# first area that holds its centre. The rest of the centre strip leaves out
# the unit regions.
proc scaled {boxes} {
  set result {}
  foreach box $boxes {
    lappend result [lmap value $box {expr {round($value * $::dbu)}}]
  }
  return $result
}
set areas {}
set region_boxes {}
set region [$block findRegion pin_cells]
if {$region eq "NULL"} {
  error "region report: no region pin_cells"
}
set boxes {}
foreach box [$region getBoundaries] {
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend areas [list pin_cells $boxes {}]

# The unit regions are dissolved after global placement, so their boxes come
# from the plan
foreach unit $unit_regions {
  lassign $unit name type prefixes boxes
  lappend areas [list $name [scaled $boxes] {}]
  lappend region_boxes {*}[scaled $boxes]
}
if {![info exists centre_strip]} {
  error "region report: the plan gives no centre strip"
}
lappend areas [list "centre strip, rest" [scaled [list $centre_strip]] $region_boxes]
if {[lsearch -index 0 $areas packer] < 0} {
  error "region report: the plan gives no region packer"
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Sum the row area of each area
# Boxes of one area do not overlap, and the left-out boxes lie inside the
# area's own.
set row_area [dict create]
foreach area $areas {
  lassign $area name boxes excluded
  set total 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_rect [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    foreach box $boxes {
      set total [expr {$total + [overlap $row_rect $box]}]
    }
    foreach box $excluded {
      set total [expr {$total - [overlap $row_rect $box]}]
    }
  }
  dict set row_area $name [expr {$total / $dbu / $dbu}]
}

# Sum the cell area of each area by kind
set kinds {logic tap decap fill}
set cell_area [dict create]
foreach area $areas {
  foreach kind $kinds {
    dict set cell_area [lindex $area 0] $kind 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match *tapvpwrvgnd* $name]} {
    set kind tap
  } elseif {[string match *decap_* $name]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $areas {
    lassign $area area_name boxes excluded
    if {[inside $x $y $boxes] && ![inside $x $y $excluded]} {
      set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict set cell_area $area_name $kind [expr {[dict get $cell_area $area_name $kind] + $size}]
      break
    }
  }
}

# Report
# Utilization counts the logic and the taps against the rows.
set stage $::env(STAGE)
set report [open $::env(REPORT) w]
puts $report "stage\tarea\trows_um2\tlogic_um2\ttap_um2\tdecap_um2\tfill_um2\tutilization"
foreach area $areas {
  set name [lindex $area 0]
  set rows [dict get $row_area $name]
  if {$rows <= 0.0} {
    error "region report: $name has no rows"
  }
  set used [expr {[dict get $cell_area $name logic] + [dict get $cell_area $name tap]}]
  set line [list $stage $name [format %.0f $rows]]
  foreach kind $kinds {
    lappend line [format %.0f [dict get $cell_area $name $kind]]
  }
  lappend line [format %.3f [expr {$used / $rows}]]
  puts $report [join $line \t]
  puts [format "region report %s: %-18s rows %8.0f um2, logic %8.0f, taps %6.0f, decap %7.0f, fill %7.0f, utilization %.1f%%" \
    $stage $name $rows [dict get $cell_area $name logic] [dict get $cell_area $name tap] \
    [dict get $cell_area $name decap] [dict get $cell_area $name fill] [expr {100.0 * $used / $rows}]]
}
close $report
