# Global routes by net

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# Write each routed net with its kind, driver, first hierarchical sink and guides
foreach net [$block getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
  if {![llength $guides]} continue
  set driver "-"
  set driver_cell "-"
  set sinks 0
  set scan_sinks 0
  set sink_name "-"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_cell [[$inst getMaster] getName]
      continue
    }
    incr sinks
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr scan_sinks
    }
    if {$sink_name eq "-" && [string first . [$inst getName]] >= 0} {
      set sink_name [$inst getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
      set driver_cell port
    }
  }
  puts $out [join [list N [$net getName] [$net getSigType] $driver $driver_cell $sinks $scan_sinks $sink_name [join $guides " "]] "\t"]
}

# Write the supply wires, which take tracks
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] eq "NULL"} continue
      puts $out [join [list P [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] "\t"]
    }
  }
}
close $out
puts "guides written to $::env(OUT)"
