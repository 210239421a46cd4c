# Reset tree report

# Routed layouts are measured on the sign-off's parasitics, placed ones on
# estimates (WIRES=placement)
set wires extracted
if {[info exists ::env(WIRES)]} {
  set wires $::env(WIRES)
}
if {$wires ni {extracted placement}} {
  error "reset trees: WIRES is $wires, not extracted or placement"
}
if {($wires eq "extracted") != [info exists ::env(SPEF)]} {
  error "reset trees: $wires wires [expr {$wires eq "extracted" ? "need" : "take no"}] SPEF"
}

source flow/corner_session.tcl
if {$wires eq "placement"} {
  # Estimate the placed wires
  source flow/rc.tcl
  estimate_parasitics -placement
}
puts "reset trees: recovery and removal with the SDC's derates and the trees' delays without them, $session_setup"

# Read the worst slack of a check on the paths through a pin, or none
proc worst_check {check pin} {
  with_output_to_variable text {report_checks -through $pin -path_delay $check -path_group asynchronous -format end -digits 4}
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
    error "reset trees: no slack read through [get_full_name $pin]"
  }
  return $worst
}

# Read the late arrival of one edge at a pin
proc edge_arrival {pin edge} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+) f [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    error "reset trees: no arrival at [get_full_name $pin]"
  }
  expr {$edge eq "rise" ? $rise : $fall}
}

# Read the early and late arrival of one edge at a pin
proc edge_window {pin edge} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "reset trees: no arrival at [get_full_name $pin]"
  }
  expr {$edge eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}
}

# Read the worst slew at a pin
proc worst_slew {pin} {
  with_output_to_variable text {report_slews $pin}
  if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
    error "reset trees: no slew at [get_full_name $pin]"
  }
  expr {max($rise, $fall)}
}

# Find the output select of a synchronizer, the one cell inside it, not a
# flop or a buffer of its tree, whose output leaves it
proc synchronizer_output {synchronizer} {
  set outputs {}
  foreach cell [get_cells -quiet "${synchronizer}.*"] {
    if {[string match "${synchronizer}.reset_tree*" [get_full_name $cell]]} continue
    if {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_sequential]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        set name [get_full_name [get_cells -of_objects $load]]
        if {![string match "${synchronizer}.*" $name] || [string match "${synchronizer}.reset_tree*" $name]} {
          lappend outputs [get_full_name $pin]
          break
        }
      }
    }
  }
  set outputs [lsort -unique $outputs]
  if {[llength $outputs] != 1} {
    error "reset trees: $synchronizer has [llength $outputs] outputs that leave it, expected one select"
  }
  get_pins [lindex $outputs 0]
}

# Walk a tree through its buffers and inverters down to its loads {pin depth edge}
# The count of those cells is left in ::tree_cells, and every input pin that
# the tree's nets reach in ::tree_pins.
proc tree_loads {root} {
  set pending [list [list $root 0 rise]]
  set loads {}
  set ::tree_cells 0
  set ::tree_pins {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver depth edge
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      lappend ::tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set library_cell [lindex [get_lib_cells -of_objects $cell] 0]
      set inverter [get_property $library_cell is_inverter]
      if {[get_property $library_cell is_buffer] || $inverter} {
        set next [expr {$inverter ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        lappend pending [list [get_pins -of_objects $cell -filter "direction==output"] [expr {$depth + 1}] $next]
        incr ::tree_cells
      } else {
        lappend loads [list $pin $depth $edge]
      }
    }
  }
  return $loads
}

# Read the worst recovery and removal through each tree's root, with the
# SDC's derates
foreach synchronizer $::env(SYNCHRONIZERS) {
  set root [synchronizer_output $synchronizer]
  dict set recovery $synchronizer [worst_check max $root]
  dict set removal $synchronizer [worst_check min $root]
}

# Check that the gates held off by a reset see its fall first
# A gate that takes the level as data must be reached no later than the
# earliest reset pin of its tree, or a flop cleared by the reset can open
# the gate's path before the level closes it. The fall is the assertion
# edge, so its latest delay from the select to the gates is held to its
# earliest to the reset pins, with the SDC's derates. The gates of each
# synchronizer named in HOLD_SYNCHRONIZERS must be exactly the cells in
# HOLD_GATES, and a flop may take a reset level as data only when
# SAMPLE_FLOPS names it (glob patterns).
set hold_lines {}
set hold_late 0
set hold_synchronizers [expr {[info exists ::env(HOLD_SYNCHRONIZERS)] ? $::env(HOLD_SYNCHRONIZERS) : {}}]
set hold_gates [lsort [expr {[info exists ::env(HOLD_GATES)] ? $::env(HOLD_GATES) : {}}]]
set sample_flops [expr {[info exists ::env(SAMPLE_FLOPS)] ? $::env(SAMPLE_FLOPS) : {}}]
foreach synchronizer $::env(SYNCHRONIZERS) {
  set root [synchronizer_output $synchronizer]
  lassign [edge_window $root fall] root_early root_late
  set hold_latest ""
  set reset_earliest ""
  set gates {}
  foreach load [tree_loads $root] {
    lassign $load pin depth edge
    set fall_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    lassign [edge_window $pin $fall_edge] early late
    set cell [get_cells -of_objects $pin]
    if {[get_name $pin] in {RESET_B SET_B}} {
      set delay [expr {$early - $root_early}]
      if {$reset_earliest eq "" || $delay < $reset_earliest} {
        set reset_earliest $delay
      }
    } elseif {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_sequential]} {
      # A flop that takes the level as data must be one named to sample it
      set flop [get_full_name $cell]
      if {![llength [lmap pattern $sample_flops {if {[string match $pattern $flop]} {set pattern} else continue}]]} {
        error "reset trees: $synchronizer reaches [get_full_name $pin], a flop not named to sample the reset level"
      }
    } else {
      lappend gates [get_full_name $cell]
      set delay [expr {$late - $root_late}]
      if {$hold_latest eq "" || $delay > $hold_latest} {
        set hold_latest $delay
        set hold_worst [get_full_name $pin]
      }
    }
  }
  if {$synchronizer in $hold_synchronizers} {
    foreach gate $gates {
      set matches [llength [lmap pattern $hold_gates {if {[string match $pattern $gate]} {set pattern} else continue}]]
      if {$matches != 1} {
        error "reset trees: $synchronizer holds off $gate, which matches $matches of the gates {$hold_gates}"
      }
    }
    foreach pattern $hold_gates {
      if {![llength [lmap gate $gates {if {[string match $pattern $gate]} {set gate} else continue}]]} {
        error "reset trees: $synchronizer holds off no gate $pattern of {$hold_gates}"
      }
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  if {$reset_earliest eq ""} {
    error "reset trees: $synchronizer holds off gates but clears no flop"
  }
  set margin [expr {$reset_earliest - $hold_latest}]
  set verdict [expr {$margin >= 0.0 ? "ok" : "LATE"}]
  lappend hold_lines [format "%-28s %-13s %6d %10.3f %10.3f %8.3f  %s %s" $synchronizer $corner [llength $gates] \
    $hold_latest $reset_earliest $margin $verdict $hold_worst]
  if {$margin < 0.0} {
    incr hold_late
  }
}

# Time the trees' delays without the constraints' on-chip variation
unset_timing_derate

# Measure each tree
# The insertion delay runs from the synchronizer's output, the mux, to each
# load, on the release edge (the rise of the reset net).
set table [open_table $::env(TABLE) "tree\tcorner\tpin\tdepth\tinsertion_ns"]
set lines {}
foreach synchronizer $::env(SYNCHRONIZERS) {
  set root [synchronizer_output $synchronizer]
  set loads [tree_loads $root]
  if {[llength $loads] == 0} {
    error "reset trees: $synchronizer drives no loads"
  }
  set resets [llength [lsearch -all -regexp [lmap load $loads {get_name [lindex $load 0]}] {^(RESET_B|SET_B)$}]]
  puts "reset trees: $synchronizer drives [llength $loads] loads from [get_full_name $root], $resets of them reset pins"

  # Take the insertion delays of the reset pins alone
  # Gates and flops that take the level as data are judged above.
  set start [edge_arrival $root rise]
  set delays {}
  set depths {}
  foreach load $loads {
    lassign $load pin depth edge
    set delay [expr {[edge_arrival $pin $edge] - $start}]
    puts $table [format "%s\t%s\t%s\t%d\t%.4f" $synchronizer $corner [get_full_name $pin] $depth $delay]
    if {[get_name $pin] in {RESET_B SET_B}} {
      lappend delays $delay
      lappend depths $depth
    }
  }
  if {[llength $delays] == 0} {
    error "reset trees: $synchronizer reaches no reset pin"
  }

  set slew [tcl::mathfunc::max {*}[lmap pin $::tree_pins {worst_slew $pin}]]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set depth_text [tcl::mathfunc::min {*}$depths]
  if {[tcl::mathfunc::max {*}$depths] != $depth_text} {
    append depth_text "-[tcl::mathfunc::max {*}$depths]"
  }
  lappend lines [format "%-28s %-13s %6d %6d %6d %5s %8.3f %8.3f %8.3f %9.3f %8.3f %9s %9s" \
    $synchronizer $corner [llength $loads] $resets $::tree_cells $depth_text $low $mean $high [expr {$high - $low}] $slew \
    [dict get $recovery $synchronizer] [dict get $removal $synchronizer]]
}
close $table

# Add this corner's lines to the summary
set title "Reset trees of $::env(IN_ODB), release edge, delays to the reset pins without derating, recovery and removal (ns) with the SDC's derates"
set out [open_table $::env(REPORT) $title\n[format "%-28s %-13s %6s %6s %6s %5s %8s %8s %8s %9s %8s %9s %9s" \
  tree corner loads resets cells depth "min ns" "mean ns" "max ns" "spread ns" "slew ns" "recovery" "removal"]]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out

# Add this corner's held-off logic to a table of its own
set title "Gates held off by a reset in $::env(IN_ODB), assertion edge from the synchronizer's select (ns) with the SDC's derates"
set header [format "%-28s %-13s %6s %10s %10s %8s  %s" tree corner pins "gates max" "resets min" margin "verdict, latest gate pin"]
set out [open_table "[file rootname $::env(REPORT)]_hold.txt" $title\n$header]
foreach line $hold_lines {
  puts $out $line
  puts $line
}
close $out
if {$hold_late} {
  error "reset trees: $hold_late trees reach a held-off gate after a reset pin"
}
