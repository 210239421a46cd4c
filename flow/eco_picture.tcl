# Close-up of the area that a metal-only ECO changed

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
source flow/picture_marks.tcl
set block [picture_block]

proc read_column {path column} {
  set handle [open $path]
  set values {}
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lappend values [lindex [split $line \t] $column]
  }
  close $handle
  return $values
}

# Find the used spares, the new nets and the nets routed again
set used [read_column $::env(USED_SPARES) 0]
set handle [open $::env(ROUTED_NETS)]
set routed [split [string trim [read $handle]] \n]
close $handle
set new_nets {}
set rerouted {}
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  if {[string match eco_* $name]} {
    lappend new_nets $net
  } else {
    lappend rerouted $net
  }
}
if {![llength $used] || ![llength $new_nets]} {
  error "no used spare or new net to draw"
}

# Frame every pin of the new nets
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach net $new_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin $::env(ECO_MARGIN)
set area [list [expr {[dbu_um $x0] - $margin}] [expr {[dbu_um $y0] - $margin}] \
  [expr {[dbu_um $x1] + $margin}] [expr {[dbu_um $y1] + $margin}]]
set resolution [expr {max($::env(ECO_RESOLUTION), ([lindex $area 2] - [lindex $area 0]) / $::env(ECO_WIDTH_PX))}]
puts [format "picture: %d used spares, %d new nets, %d nets routed again" [llength $used] [llength $new_nets] [llength $rerouted]]

proc draw_eco {} {
  global used new_nets rerouted area resolution

  # Show the cells and the macros' edges, and of the routes only the marked
  # nets, so that they stand out
  gui::set_display_controls "*" visible false
  foreach layer {met1 via met2 via2 met3 via3 met4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Mark the used spares red, the new nets yellow and the nets routed again
  # cyan
  foreach name $used {
    gui::highlight_inst $name 4
  }
  foreach net $new_nets {
    gui::highlight_net [$net getName] 1
  }
  foreach net $rerouted {
    gui::highlight_net [$net getName] 2
  }

  # Give the legend in the north-west corner
  set size $::env(LABEL_SIZE)
  set line [expr {1.6 * $resolution * $size}]
  set x [expr {[lindex $area 0] + 2 * $resolution * $size}]
  set y [expr {[lindex $area 3] - $line}]
  foreach text {"red: used spare cells" "yellow: new nets" "cyan: nets routed again"} {
    gui::add_label $x $y $text "left center" white $size
    set y [expr {$y - $line}]
  }

  puts "picture: area $area um at [format %.3f $resolution] um a pixel"
  file delete $::env(OUT_PNG)
  save_image -resolution $resolution -area $area $::env(OUT_PNG)
  if {![file exists $::env(OUT_PNG)]} {
    error "no picture written to $::env(OUT_PNG)"
  }
}
gui::show draw_eco false
