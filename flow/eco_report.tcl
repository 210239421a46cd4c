# Timing of a metal-only ECO's spares and changed paths in one mode

source flow/setup.tcl
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  if {![file exists $::env(SPEF_$corner)]} {
    error "eco report: no parasitics for the $corner corner at $::env(SPEF_$corner)"
  }
  read_spef -corner $corner $::env(SPEF_$corner)
}
set mode $::env(MODE)
set out [open $::env(REPORT) w]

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

# Manhattan distance from a cell's centre to the farthest pin of its nets
proc farthest_pin {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set pin [$other getBBox]
      set far [expr {max($far, abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y))}]
    }
  }
  return [expr {double($far) / $::units}]
}

# Each used spare: its place, reach and the worst paths through its output
set handle [open $::env(USED_SPARES)]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
puts $out "# used spares, $mode mode"
puts $out "cell\tcluster\tkind\tfunction\tfarthest_pin_um\tsetup_ss_ns\thold_ff_ns"
foreach row $rows {
  lassign [split $row \t] cell cluster master function
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco report: no cell $cell"
  }
  set output [lindex [get_pins -of_objects [get_cells $cell] -filter "direction==output"] 0]
  set setup [worst_slack -through $output -path_delay max -corner ss]
  set hold [worst_slack -through $output -path_delay min -corner ff]
  set kind [regsub {^sky130_fd_sc_hd__} $master ""]
  puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $cell $cluster $kind $function [farthest_pin $inst] $setup $hold]
}

# The changed paths of the bus slave
set state [get_cells {u_control.u_slave.state*}]
set read_data [get_cells {u_control.u_slave.ahb_hrdata*}]
set inputs [get_ports {ahb_haddr[*] ahb_hsize[*] ahb_htrans[*]}]
set groups [list \
  "bus inputs to read data registers" [list -from $inputs -to $read_data] \
  "bus inputs to state registers" [list -from $inputs -to $state] \
  "state registers to ahb_hreadyout and ahb_hresp" [list -from $state -to [get_ports {ahb_hreadyout ahb_hresp}]] \
  "read data registers to ahb_hrdata" [list -from $read_data -to [get_ports {ahb_hrdata[*]}]]]
puts $out "# changed paths, $mode mode"
puts $out "paths\tsetup_ss_ns\thold_ff_ns"
foreach {name selection} $groups {
  puts $out "$name\t[worst_slack {*}$selection -path_delay max -corner ss]\t[worst_slack {*}$selection -path_delay min -corner ff]"
}

# The five worst paths of each check
foreach {check corner} {max ss min ff} {
  puts $out "# five worst [expr {$check eq "max" ? "setup" : "hold"}] paths at $corner, $mode mode"
  with_output_to_variable text {report_checks -path_delay $check -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 3}
  puts $out [string trim $text]
}
close $out
puts "eco report: $mode mode written to $::env(REPORT)"
