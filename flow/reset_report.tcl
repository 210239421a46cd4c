# Reset tree report

# Drop the last report, so that a failed run leaves none
file delete -force $::env(REPORT)

# Routed layouts are measured on extracted wires, placed ones on estimates
# (WIRES=placement)
set wires extracted
if {[info exists ::env(WIRES)]} {
  set wires $::env(WIRES)
}
if {$wires ni {extracted placement}} {
  error "reset trees: WIRES is $wires, not extracted or placement"
}

source flow/corners.tcl
read_db $::env(IN_ODB)
if {$wires eq "extracted"} {
  set ::clock_tree_built 1
}
read_sdc constraints/henc_func.sdc
if {$wires eq "extracted"} {
  set_propagated_clock [all_clocks]
}

# Time the trees without the constraints' on-chip variation
unset_timing_derate

set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
if {$wires eq "placement"} {
  # Estimate the placed wires
  # The estimates take the same wire values at both corners.
  source flow/rc.tcl
  estimate_parasitics -placement
} else {
  # Extract the routed wires of each corner with its own rules
  file mkdir $::env(SPEF_DIR)
  dict for {corner name} $corner_names {
    set rules $::env(RC_RULES_$corner)
    if {![file exists $rules]} {
      error "reset trees: no RC rules for $name at $rules"
    }
    puts "reset trees: extracting $name with [file tail $rules]"
    extract_parasitics -ext_model_file $rules
    write_spef $::env(SPEF_DIR)/$name.spef
  }
  dict for {corner name} $corner_names {
    read_spef -corner $corner $::env(SPEF_DIR)/$name.spef
  }
}

# Read the late arrival of one edge at a pin
proc edge_arrival {corner pin edge} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+) f [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    error "reset trees: no arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {$edge eq "rise" ? $rise : $fall}
}

# Read the worst slew at a pin
proc worst_slew {corner pin} {
  with_output_to_variable text {report_slews -corner $corner $pin}
  if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
    error "reset trees: no slew at [get_full_name $pin] at the $corner corner"
  }
  expr {max($rise, $fall)}
}

# Find the output mux of a synchronizer from its second stage
# Repair may have put buffers between the two, which are followed.
proc synchronizer_output {synchronizer} {
  set stages [get_cells -quiet "${synchronizer}.stage2*"]
  if {[llength $stages] != 1} {
    error "reset trees: $synchronizer has [llength $stages] second stages"
  }
  set muxes {}
  set pending [list [get_pins -of_objects [lindex $stages 0] -filter "name==Q"]]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match *mux2* [get_property $cell ref_name]] && [get_name $pin] eq "A0"} {
        lappend muxes $cell
      } elseif {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
        lappend pending [get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
  if {[llength $muxes] != 1} {
    error "reset trees: $synchronizer feeds [llength $muxes] output muxes"
  }
  get_pins -of_objects [lindex $muxes 0] -filter "direction==output"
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

# Measure each tree at each corner
# The insertion delay runs from the synchronizer's output, the mux, to each
# load, on the release edge (the rise of the reset net).
set table [open $::env(TABLE) w]
puts $table "tree\tcorner\tpin\tdepth\tinsertion_ns"
set lines {}
lappend lines [format "%-28s %-13s %6s %6s %6s %5s %8s %8s %8s %9s %8s" tree corner loads resets cells depth "min ns" "mean ns" "max ns" "spread ns" "slew ns"]
foreach synchronizer $::env(SYNCHRONIZERS) {
  set root [synchronizer_output $synchronizer]
  set loads [tree_loads $root]
  if {[llength $loads] == 0} {
    error "reset trees: $synchronizer drives no loads"
  }
  set depths [lmap load $loads {lindex $load 1}]
  set resets [llength [lsearch -all -regexp [lmap load $loads {get_name [lindex $load 0]}] {^(RESET_B|SET_B)$}]]
  puts "reset trees: $synchronizer drives [llength $loads] loads from [get_full_name $root], $resets of them reset pins"
  dict for {corner name} $corner_names {
    set start [edge_arrival $corner $root rise]
    set delays {}
    foreach load $loads {
      lassign $load pin depth edge
      set delay [expr {[edge_arrival $corner $pin $edge] - $start}]
      lappend delays $delay
      puts $table [format "%s\t%s\t%s\t%d\t%.4f" $synchronizer $name [get_full_name $pin] $depth $delay]
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $::tree_pins {worst_slew $corner $pin}]]
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set depth_text [tcl::mathfunc::min {*}$depths]
    if {[tcl::mathfunc::max {*}$depths] != $depth_text} {
      append depth_text "-[tcl::mathfunc::max {*}$depths]"
    }
    lappend lines [format "%-28s %-13s %6d %6d %6d %5s %8.3f %8.3f %8.3f %9.3f %8.3f" \
      $synchronizer $name [llength $loads] $resets $::tree_cells $depth_text $low $mean $high [expr {$high - $low}] $slew]
  }
}
close $table

# Write the summary
set out [open $::env(REPORT).part w]
puts $out "Reset trees of $::env(IN_ODB), release edge, no derating, [expr {$wires eq "extracted" ? "extracted wires" : "placement estimates"}]"
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
