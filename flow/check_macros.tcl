# Macro legality

# Stop the flow on any macro that is unplaced, out of the die, off the
# grid, overlapping another, or turned otherwise than the plan allows.
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro: $name is not placed and fixed"
  }
  if {[$inst getOrient] ni $macro_orients} {
    error "macro: $name is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    error "macro: $name leaves the die"
  }
  lassign [$inst getOrigin] ox oy
  if {$ox % $grid || $oy % $grid} {
    error "macro: $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      error "macro: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]
}
puts "macro: [llength $boxes] macros placed and legal"
