# Timing of a metal-only ECO's spares and changed paths, one grade, mode and corner

source flow/setup.tcl
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} {
  error "eco report: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
set tag "$::env(GRADE)\t$::env(MODE)\t$::env(CORNER)"
set out [open $::env(REPORT) a]

# Read the slack of the worst path of a report, or none where no path is
# timed
proc worst_slack {args} {
  with_output_to_variable text {report_checks {*}$args -format end -digits 3}
  if {[regexp {No paths found} $text]} {
    return none
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco report: no slack read from report_checks $args"
  }
  return $worst
}

proc both_checks {args} {
  return "[worst_slack {*}$args -path_delay max]\t[worst_slack {*}$args -path_delay min]"
}

# Manhattan distance from a spare's centre to the farthest pin that its new
# wires reach: each load of its output, and for each input the nearest
# other pin of that input's net, where its branch can join
proc farthest_pin {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set near ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set pin [$other getBBox]
      set length [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
      if {[$iterm isOutputSignal]} {
        set far [expr {max($far, $length)}]
      } elseif {$near eq "" || $length < $near} {
        set near $length
      }
    }
    if {$near ne ""} {
      set far [expr {max($far, $near)}]
    }
  }
  return [expr {double($far) / $::units}]
}

# Read a table's rows after its header
proc table_rows {path} {
  set handle [open $path]
  set rows [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  return $rows
}

# Time each used spare through its output
foreach row [table_rows $::env(USED_SPARES)] {
  lassign [split $row \t] cell cluster master function
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco report: no cell $cell"
  }
  set output [lindex [get_pins -of_objects [get_cells $cell] -filter "direction==output"] 0]
  set kind [regsub {^sky130_fd_sc_hd__} $master ""]
  puts $out [format "%s\tspare\t%s\t%s %s, %s, farthest pin %.1f um\t%s" $tag $cell $cluster $kind $function \
    [farthest_pin $inst] [both_checks -through $output]]
}

# Time the changed paths of the bus slave
set state [get_cells {u_control.u_slave.state*}]
set read_data [get_cells {u_control.u_slave.ahb_hrdata*}]
set core_up [get_cells {u_control.u_core_state.q*}]
set groups [list \
  "ahb_haddr to read data and state" [list -from [get_ports {ahb_haddr[*]}] -to [concat $read_data $state]] \
  "ahb_hsize to read data and state" [list -from [get_ports {ahb_hsize[*]}] -to [concat $read_data $state]] \
  "ahb_htrans to read data and state" [list -from [get_ports {ahb_htrans[*]}] -to [concat $read_data $state]] \
  "ahb_hwrite to read data and state" [list -from [get_ports ahb_hwrite] -to [concat $read_data $state]] \
  "core_up to read data and state" [list -from $core_up -to [concat $read_data $state]] \
  "state to read data and state" [list -from $state -to [concat $read_data $state]] \
  "state to ahb_hreadyout and ahb_hresp" [list -from $state -to [get_ports {ahb_hreadyout ahb_hresp}]] \
  "read data to ahb_hrdata" [list -from $read_data -to [get_ports {ahb_hrdata[*]}]]]
foreach {name selection} $groups {
  puts $out "$tag\tpaths\t$name\t\t[both_checks {*}$selection]"
}

# Time each net routed again through its driver
foreach name [split [string trim [read [open $::env(ROUTED_NETS)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco report: no net $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    error "eco report: net $name has no driver"
  }
  puts $out "$tag\tnet\t$name\t$driver\t[both_checks -through [get_pins $driver]]"
}

# List the five worst paths of each check
foreach check {max min} {
  with_output_to_variable text {report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format end -digits 3}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+).*\s(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> endpoint slack]} {
      puts $out "$tag\tworst $check\t$endpoint\t\t$slack"
      incr count
    }
  }
  if {$count == 0} {
    error "eco report: no $check path read"
  }
}
close $out
puts "eco report: $::env(GRADE) $::env(MODE) $::env(CORNER) written to $::env(REPORT)"
