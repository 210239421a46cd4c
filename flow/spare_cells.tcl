# Spare cells

# Gates of one spare set, with their counts
# A set's inputs all hang on one tie cell of its own. A read data bit's
# change took a mux2, or a nand2 and an inverter, at its register in release
# 1.2.1 (record r109), so a set holds three mux2.
set spare_set {
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__mux2_2 3
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__buf_2 1
}

# Cells of a cluster beside its sets, on the first set's tie
# The flop is the scan twin of the design's own dfxtp_1. The buf_8 drives a
# changed net that runs further than a set's gates can drive within the slew
# limit, which a gate of release 1.2.1's patch 344 um from its register could
# not (record r109).
set spare_cluster_cells {
  sky130_fd_sc_hd__sdfxtp_1 1
  sky130_fd_sc_hd__buf_8 1
}
set spare_tie sky130_fd_sc_hd__conb_1

# Free intervals of one row, as {start end} in DBU, around the taken ones
proc row_gaps {start end taken} {
  set gaps {}
  set at $start
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    if {$from > $at} { lappend gaps [list $at [expr {min($from, $end)}]] }
    set at [expr {max($at, $to)}]
  }
  if {$at < $end} { lappend gaps [list $at $end] }
  return $gaps
}

# Find the free place nearest a point for a cell of the given width
# Rows are tried outward from the point. The place is snapped to the row's
# sites and keeps the given margin free on either side.
proc nearest_free_site {rows x y width margin} {
  global spare_taken
  set best ""
  set best_distance 1e30
  foreach row [lsort -integer -index 0 [lmap row $rows { list [expr {abs([lindex $row 1] - $y)}] {*}$row }]] {
    lassign $row distance_y index row_y row_x1 row_x2 site box
    if {$distance_y >= $best_distance} break
    set low $row_x1
    set high $row_x2
    if {[llength $box]} {
      set low [expr {max($low, [lindex $box 0])}]
      set high [expr {min($high, [lindex $box 2])}]
      if {$row_y < [lindex $box 1] || $row_y >= [lindex $box 3]} continue
    }
    foreach gap [row_gaps $row_x1 $row_x2 $spare_taken($index)] {
      lassign $gap from to
      set from [expr {max($from, $low) + $margin}]
      set to [expr {min($to, $high) - $margin}]
      set first [expr {$row_x1 + (($from - $row_x1 + $site - 1) / $site) * $site}]
      if {$first + $width > $to} continue
      set last [expr {$row_x1 + (($to - $width - $row_x1) / $site) * $site}]
      set want [expr {$row_x1 + round(double($x - $width / 2 - $row_x1) / $site) * $site}]
      set place_x [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($place_x + $width / 2 - $x) + $distance_y}]
      if {$distance < $best_distance} {
        set best [list $index $place_x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Rows of the centre strip clear of every macro's height, with the fixed
# cells and the spares already placed marked as taken
proc spare_rows {} {
  global spare_taken
  set block [ord::get_db_block]
  array unset spare_taken
  set macro_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_spans [list [$box yMin] [$box yMax]]
    }
  }
  set rows {}
  set row_of {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set clear 1
    foreach span $macro_spans {
      if {[$box yMin] < [lindex $span 1] && [$box yMax] > [lindex $span 0]} { set clear 0 }
    }
    if {!$clear} continue
    set index [llength $rows]
    lappend rows [list $index [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] {} [$row getOrient]]
    set spare_taken($index) {}
    dict lappend row_of [$box yMin] $index
  }
  if {![llength $rows]} {
    error "spare cells: no rows clear of the macros"
  }

  # A row cut around a pin region or a macro's halo has several pieces at
  # one height, so each cell marks the piece under it. A tie placed earlier
  # keeps its padding, so that a new tie's padding can't meet it.
  global spare_tie
  set site_width [lindex $rows 0 4]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isFixed] && ![string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    if {![dict exists $row_of [$box yMin]]} continue
    set pad [expr {[[$inst getMaster] getName] eq $spare_tie ? $site_width : 0}]
    foreach index [dict get $row_of [$box yMin]] {
      if {[$box xMax] > [lindex $rows $index 2] && [$box xMin] < [lindex $rows $index 3]} {
        lappend spare_taken($index) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
      }
    }
  }
  return $rows
}

# Put a cell on the free site nearest a point, fixed as FIRM
proc place_near {inst rows x y} {
  global spare_taken spare_tie
  set master [$inst getMaster]
  set margin [expr {[$master getName] eq $spare_tie ? [lindex $rows 0 4] : 0}]
  set spot [nearest_free_site $rows $x $y [$master getWidth] $margin]
  if {$spot eq ""} {
    error "spare cells: no free site for [$inst getName]"
  }
  lassign $spot index place_x place_y
  $inst setOrient [lindex $rows $index 6]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend spare_taken($index) [list [expr {$place_x - $margin}] [expr {$place_x + [$master getWidth] + $margin}]]
}

# Create a cluster of spare sets and its own cells around a point
# Every input hangs on its set's tie, the cluster's own cells on the first
# set's. The plan's anchor names the register that the cluster serves, or
# is empty for a unit's cluster.
proc create_spare_cluster {cluster unit anchor x y sets extra_cells rows out} {
  global spare_set spare_cluster_cells spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $spare_tie]
  set placed {}
  set gates 0
  for {set number 0} {$number < $sets} {incr number} {
    set tie_name "spare_${cluster}_tie_$number"
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set low_net [odb::dbNet_create $block "${tie_name}_low"]
    [$tie findITerm LO] connect $low_net
    lappend placed $tie
    puts $out "$tie_name\t$cluster\t$unit\t$spare_tie\t$anchor"
    set cells $spare_set
    if {$number == 0} {
      set cells [concat $cells $spare_cluster_cells $extra_cells]
    }
    foreach {cell_name count} $cells {
      set master [$db findMaster $cell_name]
      if {$master eq "NULL"} {
        error "spare cells: no cell $cell_name"
      }
      set kind [regsub {_\d+$} [string map {sky130_fd_sc_hd__ ""} $cell_name] ""]
      if {![dict exists $spare_set $cell_name] && [lsearch -glob [dict keys $spare_set] "*__${kind}_*"] >= 0} {
        set kind [regsub {_(\d+)$} [string map {sky130_fd_sc_hd__ ""} $cell_name] {\1}]
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set name "spare_${cluster}_${kind}_$gates"
        set gate [odb::dbInst_create $block $master $name]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low_net }
        }
        lappend placed $gate
        puts $out "$name\t$cluster\t$unit\t$cell_name\t$anchor"
        incr gates
      }
    }
    $low_net setDoNotTouch 1
  }
  foreach inst $placed {
    place_near $inst $rows $x $y
  }
  puts [format "spare cells: cluster %s of %s, %d sets and %d gates at (%.1f, %.1f) um%s" \
    $cluster $unit $sets $gates [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$anchor eq "" ? "" : " for $anchor"}]]
  return $gates
}

# Tell the unit of an instance: the first whose name begins its own
proc spare_unit_of {name units} {
  foreach unit $units {
    if {[string match $unit.* $name]} { return $unit }
  }
  return ""
}

# Place clusters of spare sets by unit after global placement
# Each unit gets at least the given share of its cells as spare gates, in
# whole sets and at least one set, and a unit that needs more sets than the
# largest cluster is cut into slices west to east. A cell counts with the
# first unit whose name begins its own, so a unit inside another must come
# first. Only rows clear of every macro's height are used, so no gap holds a
# spare, and a unit whose cells form a region keeps its clusters inside the
# region. The cells are fixed as FIRM so that legalizing moves the other
# cells round them.
proc place_spare_clusters {units share largest report} {
  global spare_set spare_cluster_cells
  set block [ord::get_db_block]
  set set_size [tcl::mathop::+ {*}[dict values $spare_set]]
  set cluster_size [tcl::mathop::+ {*}[dict values $spare_cluster_cells]]

  # Find the cells of each unit with its region
  set points {}
  set grouped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set unit [spare_unit_of [$inst getName] $units]
    if {$unit eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend points $unit [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      dict incr grouped $unit,[[$group getRegion] getName]
    }
  }
  set rows [spare_rows]

  # Plan the clusters of each unit
  set out [open $report w]
  puts $out "cell\tcluster\tunit\tmaster\tanchor"
  set total_gates 0
  foreach unit $units {
    if {![dict exists $points $unit]} {
      error "spare cells: no cells of $unit"
    }
    set cells [dict get $points $unit]
    set sets 1
    while {$sets * $set_size + (($sets + $largest - 1) / $largest) * $cluster_size < [llength $cells] * $share} {
      incr sets
    }
    set clusters [expr {($sets + $largest - 1) / $largest}]

    # Take the unit's region if most of its cells are in one
    set region_box {}
    foreach region [$block getRegions] {
      set key $unit,[$region getName]
      if {[dict exists $grouped $key] && [dict get $grouped $key] > [llength $cells] / 2} {
        set boundaries [$region getBoundaries]
        if {[llength $boundaries] != 1} {
          error "spare cells: region [$region getName] of $unit has [llength $boundaries] boxes"
        }
        set bound [lindex $boundaries 0]
        set region_box [list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
        puts "spare cells: $unit keeps its clusters in region [$region getName]"
      }
    }
    set unit_rows [lmap row $rows { lreplace $row 5 5 $region_box }]

    # Cut the unit into slices west to east, one cluster in each
    set sorted [lsort -integer -index 0 $cells]
    set short [string map {u_ ""} [lindex [split $unit .] end]]
    for {set part 0} {$part < $clusters} {incr part} {
      set slice [lrange $sorted [expr {$part * [llength $sorted] / $clusters}] [expr {($part + 1) * [llength $sorted] / $clusters - 1}]]
      set xs [lsort -integer [lmap point $slice { lindex $point 0 }]]
      set ys [lsort -integer [lmap point $slice { lindex $point 1 }]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      set cluster_sets [expr {$sets / $clusters + ($part < $sets % $clusters)}]
      incr total_gates [create_spare_cluster "$short[expr {$part + 1}]" $unit "" $x $y $cluster_sets {} $unit_rows $out]
    }
  }
  close $out
  puts "spare cells: $total_gates gates by unit"
}

# Place a cluster at the middle of the registers that a metal-only change is
# likely to reach, with more sets and cells than a unit's share
proc place_register_cluster {cluster unit pattern sets extra_cells report} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers $inst
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "spare cells: no register matches $pattern"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

  # Name the register nearest the middle as the cluster's anchor
  set anchor ""
  set nearest 1e30
  foreach inst $registers register_x $xs register_y $ys {
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set anchor [$inst getName]
    }
  }
  set out [open $report a]
  set gates [create_spare_cluster $cluster $unit $anchor $x $y $sets $extra_cells [spare_rows] $out]
  close $out
  puts "spare cells: cluster $cluster serves [llength $xs] registers"
}

# Give every register that drives an output port a cluster within reach
# A register further than the reach from every spare gate gets a cluster
# of one set beside it, which the registers after it may share.
proc place_port_clusters {units reach_um report} {
  set block [ord::get_db_block]
  set reach [expr {int($reach_um * 1000)}]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $::spare_tie} {
      lassign [$inst getLocation] x y
      lappend spares [list $x $y]
    }
  }
  set rows [spare_rows]
  set out [open $report a]
  set added 0
  set registers 0
  foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![regexp {__(s?e?df|dl[xr])} [[$inst getMaster] getName]]} continue
      incr registers
      lassign [$inst getLocation] x y
      set nearest 1e30
      foreach spare $spares {
        set nearest [expr {min($nearest, abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y))}]
      }
      if {$nearest <= $reach} continue
      set unit [spare_unit_of [$inst getName] $units]
      if {$unit eq ""} {
        error "spare cells: register [$inst getName] of port [get_full_name $port] is in no unit"
      }
      incr added
      create_spare_cluster "port$added" $unit [$inst getName] $x $y 1 {} $rows $out
      foreach spare [$block getInsts] {
        if {[string match spare_port${added}_* [$spare getName]]} {
          lassign [$spare getLocation] spare_x spare_y
          lappend spares [list $spare_x $spare_y]
        }
      }
    }
  }
  close $out
  puts "spare cells: $registers registers drive output ports, $added clusters added for them"
}

# Put each patch tie cell beside the register whose bit it feeds
# A later metal-only release moves the bit's connection between the tie's
# two outputs, so the tie, its nets and its place are kept from repair.
proc place_patch_ties {tie_pattern register_pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $register_pattern [$inst getName] -> index]} {
      dict set registers $index $inst
    }
  }
  set rows [spare_rows]
  set ties 0
  foreach inst [$block getInsts] {
    if {![regexp $tie_pattern [$inst getName] -> index]} continue
    if {![dict exists $registers $index]} {
      error "spare cells: no register for tie [$inst getName]"
    }
    set box [[dict get $registers $index] getBBox]
    $inst setPlacementStatus PLACED
    place_near $inst $rows [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    lassign [$inst getLocation] x y
    puts [format "patch ties: %s at (%.1f, %.1f) um beside %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [[dict get $registers $index] getName]]
    incr ties
  }
  if {$ties != [dict size $registers]} {
    error "spare cells: $ties patch ties for [dict size $registers] registers"
  }
}
