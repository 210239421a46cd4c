# Close-up of the bus slave's read data registers, spares and patch ties

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
source flow/picture_marks.tcl

# Mark the read data registers and the REVISION patch ties as well
lappend picture_classes {read_data_register blue 7 {u_control.u_slave.ahb_hrdata*}}
lappend picture_classes {patch_tie dark_green 5 {u_control.u_slave.g_patch*.u_tie}}

# Find the box of the read data registers
set xs {}
set ys {}
foreach inst [[picture_block] getInsts] {
  if {[string match u_control.u_slave.ahb_hrdata* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [dbu_um [$box xMin]] [dbu_um [$box xMax]]
    lappend ys [dbu_um [$box yMin]] [dbu_um [$box yMax]]
  }
}
if {[llength $xs] != 64} {
  error "[expr {[llength $xs] / 2}] read data registers, not 32"
}
set margin $::env(SLAVE_MARGIN)
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "picture: area $area um at $::env(SLAVE_RESOLUTION) um a pixel"

proc draw_slave {} {
  global area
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
  gui::set_display_controls "Misc/Labels" visible true
  set cells [mark_cells]
  if {![llength [dict get $cells patch_tie]] || ![llength [dict get $cells spare]]} {
    error "no patch tie or spare cell to draw"
  }

  # Give the legend in the north-west corner
  lassign $area x0 y0 x1 y1
  set line [expr {1.6 * $::env(SLAVE_RESOLUTION) * $size}]
  set y [expr {$y1 - 2 * $line}]
  foreach class $::picture_classes {
    set text "[string map {_ " "} [lindex $class 1]]: [string map {_ " "} [lindex $class 0]]"
    gui::add_label [expr {$x0 + 2}] $y $text "left center" white $size
    set y [expr {$y - $line}]
  }
  file delete $::env(OUT_PNG)
  save_image -resolution $::env(SLAVE_RESOLUTION) -area $area $::env(OUT_PNG)
  if {![file exists $::env(OUT_PNG)]} {
    error "no picture written to $::env(OUT_PNG)"
  }
}
gui::show draw_slave false
