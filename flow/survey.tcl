# Netlist survey for the floorplan

source flow/setup.tcl
read_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]

# Count the cell area as it will stand after the scan swap
source flow/scan_cells.tcl
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros {}
set units [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1.0e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells

  # Add the area to the unit and its parent, as the kept hierarchy names them
  set path [split [$inst getName] .]
  foreach depth {1 2} {
    if {[llength $path] <= $depth} continue
    set unit [join [lrange $path 0 [expr {$depth - 1}]] .]
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $area}]
    dict incr unit_cells $unit
  }
}

# List each macro's pins that carry a signal, with their nets
# A pin counts as used when its net has another pin and is not driven by a tie cell.
proc used_pins {inst} {
  set used {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tied 0
    set others 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      incr others
      if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tied 1 }
    }
    incr others [llength [$net getBTerms]]
    if {$others == 0 || $tied} continue
    lappend used [$mterm getName] [$net getName]
  }
  return $used
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $::env(SURVEY) w]
puts $out "\{"
puts $out "  \"cells\": $cells,"
puts $out "  \"flops\": $flops,"
puts $out "  \"cell_area_um2\": [format %.3f $cell_area],"
puts $out "  \"macro_area_um2\": [format %.3f $macro_area],"
puts $out "  \"units\": \{[join [lmap {unit area} $units { format {"%s": %.1f} $unit $area }] {, }]\},"
puts $out "  \"unit_cells\": \{[join [lmap {unit count} $unit_cells { format {"%s": %d} $unit $count }] {, }]\},"
puts $out "  \"macros\": \{"
set entries {}
foreach inst $macros {
  set used [used_pins $inst]
  set pins [lmap {pin net} $used { json_string $pin }]
  set nets [lmap {pin net} $used { format {%s: %s} [json_string $pin] [json_string $net] }]
  lappend entries "    \"[$inst getName]\": \{\"master\": \"[[$inst getMaster] getName]\", \"used\": \[[join $pins {, }]\], \"nets\": \{[join $nets {, }]\}\}"
}
puts $out [join $entries ",\n"]
puts $out "  \}"
puts $out "\}"
close $out
puts "survey: $cells cells, $flops flops, [format %.0f $cell_area] um2 of cells after the scan swap, [llength $macros] macros"
