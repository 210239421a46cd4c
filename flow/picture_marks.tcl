# Marks for the layout pictures

# Cell classes: name, colour, highlight group, name patterns
# The highlight groups 0 to 7 are drawn green, yellow, cyan, magenta, red,
# dark green, dark magenta and blue.
set picture_classes {
  {driver cyan 2 {*_driver *_driver_feed}}
  {reader yellow 1 {*_reader}}
  {clock_buffer magenta 3 {*_buffer}}
  {clock_gate green 0 {u_*.u_gate0.u_cell u_*.u_gate1.u_cell}}
  {spare red 4 {spare_* *.spare_*}}
}

proc picture_class {name} {
  foreach class $::picture_classes {
    foreach pattern [lindex $class 3] {
      if {[string match $pattern $name]} {
        return [lindex $class 0]
      }
    }
  }
  return ""
}

proc picture_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc dbu_um {value} {
  return [expr {double($value) / [[picture_block] getDbUnitsPerMicron]}]
}

# Highlight every cell of a class and return the cells by class
proc mark_cells {} {
  set cells [dict create]
  foreach class $::picture_classes {
    dict set cells [lindex $class 0] {}
    dict set groups [lindex $class 0] [lindex $class 2]
  }
  foreach inst [[picture_block] getInsts] {
    set class [picture_class [$inst getName]]
    if {$class eq ""} {
      continue
    }
    dict lappend cells $class $inst
    gui::highlight_inst [$inst getName] [dict get $groups $class]
  }
  foreach class $::picture_classes {
    set name [lindex $class 0]
    puts [format "picture: %-12s %5d cells, %s" $name [llength [dict get $cells $name]] [lindex $class 1]]
  }
  return $cells
}

proc macros {} {
  set found {}
  foreach inst [[picture_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no macro in the design"
  }
  return $found
}

# Give a macro a short label from its parent's name
# A numbered name keeps its first word and number (buf_bank1 to buf1), any
# other name its last word (table_cache to cache).
proc macro_label {inst} {
  set path [split [$inst getName] .]
  set slot [expr {[llength $path] > 1 ? [lindex $path end-1] : [lindex $path end]}]
  set words [split $slot _]
  if {[regexp {([0-9]+)$} $slot -> number]} {
    return "[lindex $words 0]$number"
  }
  return [lindex $words end]
}

proc label_macros {size} {
  foreach inst [macros] {
    set box [$inst getBBox]
    set x [expr {([dbu_um [$box xMin]] + [dbu_um [$box xMax]]) / 2}]
    set y [expr {([dbu_um [$box yMin]] + [dbu_um [$box yMax]]) / 2}]
    gui::add_label $x $y [macro_label $inst] center black $size
    puts "picture: [$inst getName] labelled [macro_label $inst]"
  }
}
