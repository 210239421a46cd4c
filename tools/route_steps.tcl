# Router steps of its own

# Build the clock trees with a limit on the slew at the registers
# The router's tree builder also takes a bound on the skew, in ns; the skew
# behind clock gates is left out of it. Given nets, it builds the trees from
# those nets down to the clock gates and registers, and leaves the nets
# behind the gates as they are. A diameter, in um, bounds the span of the
# sinks that one cell drives, and a distance, in um, the way between two
# cells of the tree. A trunk cell, if given, builds the root and every level
# above the leaf buffers, leaf cells, if given, the leaf buffers, and a
# count, if given, bounds the sinks of one leaf buffer.
proc build_clock_trees {buffers sink_slew skew {nets {}} {diameter {}} {distance {}} {trunk {}} {leaf_cells {}} {leaf_sinks {}}} {
  set options [list -buf_list $buffers -max_sink_slew $sink_slew -max_skew $skew]
  if {$trunk ne ""} {
    lappend options -root_buf $trunk -tree_buf $trunk
  }
  if {$leaf_cells ne ""} {
    lappend options -sink_clustering_buffer $leaf_cells
  }
  if {$leaf_sinks ne ""} {
    lappend options -sink_clustering_size $leaf_sinks
  }
  if {[llength $nets]} {
    lappend options -clk_nets $nets
  }
  if {$diameter ne ""} {
    lappend options -sink_clustering_max_diameter $diameter
  }
  if {$distance ne ""} {
    lappend options -distance_between_buffers $distance
  }
  clock_tree_synthesis {*}$options
}

# Route in detail within a time budget, leaving what is not closed as markers
proc route_in_detail {minutes args} {
  detailed_route {*}$args -droute_time_limit [expr {$minutes * 60}]
}

# Count the markers on a routed design and write them out
proc count_route_markers {report} {
  set count [detailed_route -check_only -output_drc $report]
  if {[string is integer -strict $count]} {
    return $count
  }
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Mend markers left on a routed design
proc mend_route_markers {} {
  finish_route
}

# Count opens and dead ends by metal alone
proc count_wiring_faults {} {
  check_wiring
}

# Repair timing, slew and load on extracted wires, routing each round again
proc repair_on_extracted_wires {rounds setup_margin hold_margin rules minutes} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit [expr {$minutes * 60}]]
}
