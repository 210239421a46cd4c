# Spare cells

# Gates of one spare set, with their counts
# The flop is the scan twin of the design's own dfxtp_1. A set's inputs all
# hang on one tie cell of its own.
set spare_set {
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__buf_2 1
  sky130_fd_sc_hd__sdfxtp_1 1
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

# Place clusters of spare sets by unit after global placement
# Each unit gets the given share of its cells as spare gates, in whole sets
# and at least one set, and a unit that needs more sets than the largest
# cluster is cut into slices west to east. A cell counts with the first unit
# whose name begins its own, so a unit inside another must come first. Only
# rows clear of every macro's height are used, so no gap holds a spare, and a
# unit whose cells form a region keeps its clusters inside the region. The
# cells are fixed as FIRM so that legalizing moves the other cells round them.
proc place_spare_clusters {units share largest report} {
  global spare_set spare_tie spare_taken
  set block [ord::get_db_block]
  set db [ord::get_db]
  set set_size [tcl::mathop::+ {*}[dict values $spare_set]]

  # Find the macros' heights, and the cells of each unit with its region
  set macro_spans {}
  set points {}
  set grouped {}
  set tie_master [$db findMaster $spare_tie]
  set taken_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macro_spans [list [$box yMin] [$box yMax]]
      continue
    }
    if {[$inst isFixed]} {
      lappend taken_cells $inst
      continue
    }
    set name [$inst getName]
    foreach unit $units {
      if {![string match $unit.* $name]} continue
      lassign [$inst getLocation] x y
      dict lappend points $unit [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
      set group [$inst getGroup]
      if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        dict incr grouped $unit,[[$group getRegion] getName]
      }
      break
    }
  }

  # Keep the rows of the centre strip, with the fixed cells in each
  set rows {}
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
    dict set row_of [$box yMin] $index
  }
  if {![llength $rows]} {
    error "spare cells: no rows clear of the macros"
  }
  foreach inst $taken_cells {
    set box [$inst getBBox]
    if {[dict exists $row_of [$box yMin]]} {
      lappend spare_taken([dict get $row_of [$box yMin]]) [list [$box xMin] [$box xMax]]
    }
  }

  # Plan the clusters of each unit
  set out [open $report w]
  puts $out "cell\tcluster\tunit\tmaster"
  set total_gates 0
  set total_ties 0
  foreach unit $units {
    if {![dict exists $points $unit]} {
      error "spare cells: no cells of $unit"
    }
    set cells [dict get $points $unit]
    set sets [expr {max(1, round([llength $cells] * $share / $set_size))}]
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
      set cluster "$short[expr {$part + 1}]"

      # Create each set's tie and gates, all inputs on the tie's low output
      set placed {}
      for {set number 0} {$number < $cluster_sets} {incr number} {
        set tie_name "spare_${cluster}_tie_$number"
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        set low_net [odb::dbNet_create $block "${tie_name}_low"]
        [$tie findITerm LO] connect $low_net
        lappend placed [list $tie $tie_master 1]
        puts $out "$tie_name\t$cluster\t$unit\t$spare_tie"
        incr total_ties
        dict for {cell_name count} $spare_set {
          set master [$db findMaster $cell_name]
          set kind [regsub {_\d+$} [string map {sky130_fd_sc_hd__ ""} $cell_name] ""]
          for {set copy 0} {$copy < $count} {incr copy} {
            set name "spare_${cluster}_${kind}_[expr {$number * $count + $copy}]"
            set gate [odb::dbInst_create $block $master $name]
            foreach iterm [$gate getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $low_net }
            }
            lappend placed [list $gate $master 0]
            puts $out "$name\t$cluster\t$unit\t$cell_name"
            incr total_gates
          }
        }
        $low_net setDoNotTouch 1
      }

      # Put each cell on the free site nearest the cluster's centre
      foreach entry $placed {
        lassign $entry inst master is_tie
        set margin [expr {$is_tie ? [lindex $rows 0 4] : 0}]
        set spot [nearest_free_site $unit_rows $x $y [$master getWidth] $margin]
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
      puts [format "spare cells: cluster %s of %s, %d sets at (%.1f, %.1f) um" \
        $cluster $unit $cluster_sets [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  close $out
  puts "spare cells: $total_gates gates and $total_ties ties"
}
