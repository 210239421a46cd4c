# Scan chains by location

set block [ord::get_db_block]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Sort the scan flops by clock
# Spare flops have their clock tied low and join no chain.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set inner_stage_patterns $::env(SCAN_INNER_STAGES)
set domains [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "scan: [$inst getName] has no rising-edge clock pin"
  }
  set clock [clock_source $clock_pin]
  if {$clock eq ""} {
    error "scan: the clock of [$inst getName] reaches no port"
  }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
  puts "scan: [llength $flops] flops on $clock"
}
puts "scan: $spare_flops spare flops left off the chains"

# Order a domain's flops along rows of bands, west to east and back
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # Sort along the band first; the stable sort by band then keeps that order.
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]
set chain 0
set report {}
foreach {clock count} $chain_clocks {
  if {![dict exists $domains $clock]} {
    error "scan: no flops on $clock"
  }
  set ordered [serpentine [dict get $domains $clock] $band]
  dict unset domains $clock
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # End no chain on a synchronizer stage ahead of its last
    # Its output would also reach scan_out, where it must feed its next stage
    # alone. The last flop that is no such stage moves to the end.
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [llength [lmap pattern $inner_stage_patterns {
      if {[string match $pattern [[lindex $members $index] getName]]} {set pattern} else continue
    }]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    if {$index != [llength $members] - 1} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    # Stitch scan_in, the flops and scan_out
    set source [$block findBTerm "scan_in\[$chain\]"]
    set sink [$block findBTerm "scan_out\[$chain\]"]
    if {$source eq "NULL" || $sink eq "NULL"} {
      error "scan: no ports for chain $chain"
    }
    set net [$source getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $source connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # The port was tied low until now: free it and drop its tie cell.
    set old [$sink getNet]
    if {$old ne "NULL"} {
      $sink disconnect
      set drivers [$old getITerms]
      if {[llength $drivers] == 1} {
        set tie [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $old
        set used 0
        foreach pin [$tie getITerms] {
          if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} { set used 1 }
        }
        if {!$used && [[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $sink connect $net
    lappend report [list $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "scan: chain $chain on $clock, [llength $members] flops"
    incr chain
  }
}
if {[dict size $domains]} {
  error "scan: flops on [dict keys $domains] have no chain"
}

# Write the chains for the checks
set out [open $::env(SCAN_REPORT) w]
puts $out "chain\tclock\tlength\tfirst\tlast"
foreach entry $report {
  puts $out [join $entry "\t"]
}
close $out
