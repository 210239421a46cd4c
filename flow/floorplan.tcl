# Floorplan

source flow/setup.tcl
read_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and tracks
# Stop the rows two sites short of the side edges, so that the met1 rails do
# not reach the boundary and become supply pins beside the met5 straps.
lassign $die_area die_x1 die_y1 die_x2 die_y2
set core_area [list [expr {$die_x1 + 0.92}] $die_y1 [expr {$die_x2 - 0.92}] $die_y2]
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source flow/tracks.tcl

# Place the macros
# The placer cannot snap a turned macro to the tracks, so each goes exactly
# where the plan puts its side pins on met3 tracks.
foreach place $macro_places {
  lassign $place name x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no macro $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "floorplan: $name at ($x, $y) $orient"
}
source flow/check_macros.tcl

# Cut the rows around the macros, drop those of the edge strips, and keep
# those deep in the gaps and margins for the cells beside the SRAM pins alone
# The read data pins allow 27.6 fF, so each needs a buffer within about
# 100 um, and the inputs want their drivers beside them. Other cells deep in
# a gap tie the pins on the two sides of a macro together, and the router
# then crosses the macro, so the region is exclusive.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set pin_region [odb::dbRegion_create $block pin_cells]
$pin_region setRegionType EXCLUSIVE
set pin_boxes {}
foreach box $rowless_areas {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  if {$y2 - $y1 > 10 * $dbu} {
    odb::dbBox_create $pin_region $x1 $y1 $x2 $y2
    lappend pin_boxes [list $x1 $y1 $x2 $y2]
    continue
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $x1 && [$row_box xMax] <= $x2 && [$row_box yMin] >= $y1 && [$row_box yMax] <= $y2} {
      odb::dbRow_destroy $row
    }
  }
}
set pin_group [odb::dbGroup_create $pin_region pin_cells]

# Add the taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Let the taps in the pin cells' areas belong there
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__tap* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $pin_group addInst $inst
      break
    }
  }
}

# Tap every row of the pin cells' areas that the tapping step left without one
# The rows of the margins are narrower than the tap distance, and got none.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set inside 0
  foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    if {[$row_box xMin] >= $x1 && [$row_box xMax] <= $x2 && [$row_box yMin] >= $y1 && [$row_box yMax] <= $y2} {
      set inside 1
      break
    }
  }
  if {!$inside} continue
  set has_tap 0
  if {[dict exists $tapped [$row_box yMin]]} {
    foreach x [dict get $tapped [$row_box yMin]] {
      if {$x >= [$row_box xMin] && $x < [$row_box xMax]} { set has_tap 1 }
    }
  }
  if {$has_tap} continue
  set tap [odb::dbInst_create $block $tap_master "PIN_CELL_TAP_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$row_box xMin] [$row_box yMin]
  $tap setPlacementStatus FIRM
  $pin_group addInst $tap
  incr added
}
puts "floorplan: taps added in the pin cells' rows: $added"

# Give the units their regions
# A cell joins the region of the longest prefix of its name.
set prefixes {}
foreach region $unit_regions {
  lassign $region name type unit_prefixes boxes
  set unit_region [odb::dbRegion_create $block $name]
  $unit_region setRegionType $type
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $unit_region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $unit_region $name]
  foreach prefix $unit_prefixes {
    lappend prefixes [list $prefix $group]
  }
}
set prefixes [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $prefixes]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach entry $prefixes {
    lassign $entry prefix group
    if {[string match "$prefix.*" $name]} {
      $group addInst $inst
      dict incr members [$group getName]
      break
    }
  }
}
foreach region $unit_regions {
  set name [lindex $region 0]
  if {![dict exists $members $name]} {
    error "floorplan: region $name has no cells"
  }
  puts "floorplan: region $name holds [dict get $members $name] cells"
}

# Build the supply grid
source flow/pdn.tcl

# Place the pins where the chip top's abstract has them
# The chip top holds the abstract of release 1.1.1, so every signal pin takes
# its layer and rectangle from that abstract's summary. Placed by side, the
# pins of a new netlist moved by up to 25 um along their edges. Every port
# must have exactly one rectangle there, and every rectangle a port.
set pin_shapes [dict create]
set handle [open $::env(PIN_TABLE)]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "rect"} continue
  lassign $line - name port layer x1 y1 x2 y2
  if {$layer eq "met5"} continue
  dict lappend pin_shapes $name [list $layer $x1 $y1 $x2 $y2]
}
close $handle
set grouped {}
foreach group $pin_groups {
  lassign $group side from to patterns
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend grouped [get_name $port]
    }
  }
}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name ni $grouped} {
    error "floorplan: port $name has no side"
  }
  if {![dict exists $pin_shapes $name] || [llength [dict get $pin_shapes $name]] != 1} {
    error "floorplan: port $name has no single rectangle in $::env(PIN_TABLE)"
  }
  lassign [lindex [dict get $pin_shapes $name] 0] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set units [$block getDbUnitsPerMicron]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  $bpin setPlacementStatus PLACED
  dict unset pin_shapes $name
  incr placed
}
if {[dict size $pin_shapes]} {
  error "floorplan: no port for [dict keys $pin_shapes] of $::env(PIN_TABLE)"
}
puts "floorplan: $placed pins placed from $::env(PIN_TABLE)"

# Spread the ties next to their loads
# The REVISION patch ties stay whole, with both outputs, since a later
# metal-only release moves a bit between the two outputs of its own tie.
set patch_ties [get_cells u_control.u_slave.g_patch*.u_tie]
if {[llength $patch_ties] != 8} {
  error "floorplan: [llength $patch_ties] REVISION patch ties, not 8"
}
set_dont_touch $patch_ties
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Save the floorplan
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area
