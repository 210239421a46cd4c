# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
source flow/picture_marks.tcl

# The display controls exist only in a GUI session, so the picture is drawn
# in one started without a window.
proc draw_die {} {
  # Show cells and macro blockages, without routes or instance names
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Labels" visible true

  mark_cells
  label_macros $::env(LABEL_SIZE)

  # Draw the die alone at the given scale
  set die [[picture_block] getDieArea]
  set area [list [dbu_um [$die xMin]] [dbu_um [$die yMin]] [dbu_um [$die xMax]] [dbu_um [$die yMax]]]
  puts "picture: die $area um at $::env(PICTURE_RESOLUTION) um a pixel"
  file delete $::env(OUT_PNG)
  save_image -resolution $::env(PICTURE_RESOLUTION) -area $area $::env(OUT_PNG)
  if {![file exists $::env(OUT_PNG)]} {
    error "no picture written to $::env(OUT_PNG)"
  }
}
gui::show draw_die false
