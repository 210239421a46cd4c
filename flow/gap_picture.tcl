# Close-up of a gap between macros

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
source flow/picture_marks.tcl

# Find the macro and its neighbour on the given side in the same row
set side $::env(GAP_SIDE)
if {$side ni {east west}} {
  error "GAP_SIDE must be east or west, not $side"
}
set chosen {}
foreach inst [macros] {
  if {[string match $::env(GAP_MACRO) [$inst getName]]} {
    lappend chosen $inst
  }
}
if {[llength $chosen] != 1} {
  error "GAP_MACRO $::env(GAP_MACRO) matches [llength $chosen] macros, not one"
}
set macro [lindex $chosen 0]
set box [$macro getBBox]
set neighbour ""
foreach inst [macros] {
  set other [$inst getBBox]
  if {$inst eq $macro || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
    continue
  }
  if {$side eq "east"} {
    set distance [expr {[$other xMin] - [$box xMax]}]
  } else {
    set distance [expr {[$box xMin] - [$other xMax]}]
  }
  if {$distance >= 0 && ($neighbour eq "" || $distance < $nearest)} {
    set neighbour $inst
    set nearest $distance
  }
}
if {$neighbour eq ""} {
  error "[$macro getName] has no macro on its $side side"
}
set west [expr {$side eq "east" ? $macro : $neighbour}]
set east [expr {$side eq "east" ? $neighbour : $macro}]
set gap_x0 [dbu_um [[$west getBBox] xMax]]
set gap_x1 [dbu_um [[$east getBBox] xMin]]
set row_y0 [dbu_um [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]]
set row_y1 [dbu_um [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]]
set die [[picture_block] getDieArea]
set strip_north [expr {($row_y0 + $row_y1) / 2 < [dbu_um [expr {([$die yMin] + [$die yMax]) / 2}]]}]
puts [format "picture: gap %s | %s, x %.2f to %.2f um, %.2f um wide, rows %.2f to %.2f um" \
  [macro_label $west] [macro_label $east] $gap_x0 $gap_x1 [expr {$gap_x1 - $gap_x0}] $row_y0 $row_y1]

proc draw_gap {} {
  global gap_x0 gap_x1 row_y0 row_y1 strip_north west east
  set height $::env(GAP_HEIGHT)
  set margin $::env(GAP_MARGIN)
  set size $::env(LABEL_SIZE)

  # Show cells and signal routes on met1 to met4, without instance names
  gui::set_display_controls "*" visible false
  foreach layer {met1 via met2 via2 met3 via3 met4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Collect the marked cells inside the gap
  set inside {}
  dict for {class cells} [mark_cells] {
    foreach inst $cells {
      set box [$inst getBBox]
      set x [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x > $gap_x0 && $x < $gap_x1 && $y > $row_y0 && $y < $row_y1} {
        lappend inside [list $class $y]
      }
    }
  }
  if {[llength $inside] == 0} {
    error "no marked cell in the gap"
  }

  # Slide the window along the gap from the centre strip and keep the first
  # place with the most classes of marked cells, then the most cells
  set steps [expr {int(max(0, $row_y1 - $row_y0 - $height))}]
  set best {-1 -1}
  for {set step 0} {$step <= $steps} {incr step} {
    set y0 [expr {$strip_north ? $row_y1 - $height - $step : $row_y0 + $step}]
    set classes {}
    set count 0
    foreach cell $inside {
      lassign $cell class y
      if {$y > $y0 && $y < $y0 + $height} {
        incr count
        if {$class ni $classes} {
          lappend classes $class
        }
      }
    }
    set score [list [llength $classes] $count]
    if {[lindex $score 0] > [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && $count > [lindex $best 1])} {
      set best $score
      set window_y0 $y0
      set window_classes $classes
    }
  }
  set window_y1 [expr {$window_y0 + $height}]
  puts [format "picture: window y %.2f to %.2f um holds %d marked cells of %d in the gap (%s)" \
    $window_y0 $window_y1 [lindex $best 1] [llength $inside] [join $window_classes ", "]]

  # Label both macros and give the legend on the west one
  set label_y [expr {$window_y1 - 3 * $::env(GAP_RESOLUTION) * $size}]
  gui::add_label [expr {$gap_x0 - 1}] $label_y [macro_label $west] "right center" black [expr {2 * $size}]
  gui::add_label [expr {$gap_x1 + 1}] $label_y [macro_label $east] "left center" black [expr {2 * $size}]
  set line [expr {1.6 * $::env(GAP_RESOLUTION) * $size}]
  set y [expr {$label_y - 2.5 * $line}]
  foreach class $::picture_classes {
    set text "[lindex $class 1]: [string map {_ " "} [lindex $class 0]]"
    gui::add_label [expr {$gap_x0 - 1}] $y $text "right center" black $size
    set y [expr {$y - $line}]
  }

  set area [list [expr {$gap_x0 - $margin}] $window_y0 [expr {$gap_x1 + $margin}] $window_y1]
  puts "picture: area $area um at $::env(GAP_RESOLUTION) um a pixel"
  file delete $::env(OUT_PNG)
  save_image -resolution $::env(GAP_RESOLUTION) -area $area $::env(OUT_PNG)
  if {![file exists $::env(OUT_PNG)]} {
    error "no picture written to $::env(OUT_PNG)"
  }
}
gui::show draw_gap false
