# Slew on the clock trees

source flow/corner_session.tcl
puts "clock slew: $session_setup"

# Collect every pin of the trees from the clock ports
# A buffer, an inverter or a clock gate passes the clock on; every other
# load ends the tree, such as a register's or an SRAM's clock pin.
set tree_pins {}
set sink_pins {}
set pending {}
foreach port {clk hclk} {
  set net [get_nets -of_objects [get_ports $port]]
  if {$net eq "" || $net eq "NULL"} {
    error "clock slew: no net on the clock port $port"
  }
  lappend pending $net
}
set diodes 0
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *__diode* $master]} {
      incr diodes
      continue
    }
    if {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv|dlygate|dlymetal|sdlclkp|dlclkp)_} $master]} {
      lappend tree_pins $pin
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set output_net [get_nets -of_objects $output]
        if {$output_net ne "" && $output_net ne "NULL"} {
          lappend pending $output_net
        }
      }
    } else {
      lappend sink_pins $pin
    }
  }
}
if {[llength $sink_pins] < 1000} {
  error "clock slew: only [llength $sink_pins] clock pins found"
}
puts "clock slew: [llength $tree_pins] tree cell inputs, [llength $sink_pins] clock pins, $diodes antenna diodes left out"

# Read the worst edge at every pin and corner
proc pin_slew {pin} {
  with_output_to_variable text {report_slews -digits 4 $pin}
  if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
    error "clock slew: no slew read at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

# The clock pins are held to CLOCK_SLEW_LIMIT and every other pin of the
# trees, roots, relays and gates included, to CLOCK_TREE_SLEW_LIMIT, at
# CLOCK_SLEW_CORNER. The ports themselves are listed but not judged, since
# their transition is the one that the constraints give the driver outside.
set limits [dict create sink $::env(CLOCK_SLEW_LIMIT) tree $::env(CLOCK_TREE_SLEW_LIMIT)]
set limit_corner $::env(CLOCK_SLEW_CORNER)
set out [open_table $::env(REPORT) "corner\tkind\tpin\tslew_ns"]
set over [dict create sink 0 tree 0]
foreach pin [get_ports {clk hclk}] {
  set slew [pin_slew $pin]
  puts $out "$corner\tport\t[get_full_name $pin]\t$slew"
  puts [format "clock slew %s port %s: %.1f ps, set by the driver that the constraints give, not judged" $corner [get_full_name $pin] [expr {1000 * $slew}]]
}
foreach kind {tree sink} pins [list $tree_pins $sink_pins] {
  set worst 0.0
  set worst_pin none
  foreach pin $pins {
    set slew [pin_slew $pin]
    puts $out "$corner\t$kind\t[get_full_name $pin]\t$slew"
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > [dict get $limits $kind]} {
      dict incr over $kind
    }
  }
  puts [format "clock slew %s %s: worst %.1f ps at %s" $corner $kind [expr {1000 * $worst}] $worst_pin]
}
close $out

# Fail on any pin over its limit at the corner that the limits name
if {$corner eq $limit_corner} {
  foreach kind {sink tree} name {"clock pins" "pins inside the trees"} {
    puts [format "clock slew: %d %s over %.0f ps at %s" [dict get $over $kind] $name [expr {1000 * [dict get $limits $kind]}] $limit_corner]
  }
  if {[dict get $over sink] + [dict get $over tree] > 0} {
    error "clock slew: pins over the limit"
  }
} else {
  puts "clock slew: the limits are judged at $limit_corner, not at $corner"
}
