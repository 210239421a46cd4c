# Clock arrivals at every sink

# Time one corner on the sign-off's parasitics (CORNER, written under the
# name ARRIVAL_CORNER), or, in the layout stages, both on placement estimates
if {[info exists ::env(CORNER)]} {
  source flow/corner_session.tcl
  set scenes [dict create $::env(ARRIVAL_CORNER) {}]
  puts "clock report: $session_setup"
} else {
  source flow/corners.tcl
  read_db $::env(IN_ODB)
  read_sdc $::env(FLOW_SDC)
  source flow/rc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set scenes [dict create slow {-scene slow} fast {-scene fast}]
  puts "clock report: slow and fast in one session on placement estimates and $::env(FLOW_SDC), a layout stage's figures, and the sign-off's own are the ones judged"
}

# Find the SRAM clock pins and the clock gates
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name==sky130_sram_1kbyte_1rw1r_32x256_8" *] -filter "name=~clk*"]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name=~sky130_fd_sc_hd__sdlclkp*" *] -filter "name==CLK"]
puts "clock report: [llength $sram_pins] SRAM clock pins, [llength $gate_pins] clock gates"

# Tell a clock pin of an SRAM port whose chip select is tied off
# Such a port reads and writes nothing (port 1 of the buffer banks), so its
# clock pin is listed but not balanced with the registers.
proc idle_port {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set select [get_pins $cell/csb[string index [get_name $pin] end]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $select] -filter "direction==output"] {
    if {[string match sky130_fd_sc_hd__conb* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Name the cell of a sink, marking the clock pins of idle SRAM ports
proc sink_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *sram* $cell] && [idle_port $pin]} {
    return "$cell idle"
  }
  return $cell
}

# Read the rising-edge arrival of a clock at one pin, midway between early and late
proc arrival {clock corner pin} {
  with_output_to_variable text {report_arrival {*}[dict get $::scenes $corner] -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return none
  }
  format %.4f [expr {($early + $late) / 2}]
}

# Write each clock's arrival at each sink and corner
# Every register of a clock must have an arrival; an SRAM or a gate is listed
# under the clock that reaches it.
set header "clock\tcorner\tpin\tcell\tarrival_ns"
if {[info exists ::env(CORNER)]} {
  set out [open_table $::env(ARRIVALS) $header]
} else {
  set out [open $::env(ARRIVALS) w]
  puts $out $header
}
set clocked {}
foreach clock {clk hclk} {
  set count 0
  set listed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set listed [get_full_name $pin] 1
    dict set clocked [get_full_name $pin] 1
    set cell [sink_kind $pin]
    foreach corner [dict keys $scenes] {
      puts $out "$clock\t$corner\t[get_full_name $pin]\t$cell\t[arrival $clock $corner $pin]"
    }
    incr count
  }
  foreach pin [concat $sram_pins $gate_pins] {
    if {[dict exists $listed [get_full_name $pin]]} continue
    set cell [sink_kind $pin]
    foreach corner [dict keys $scenes] {
      set time [arrival $clock $corner $pin]
      if {$time ne "none"} {
        puts $out "$clock\t$corner\t[get_full_name $pin]\t$cell\t$time"
        if {$corner eq [lindex [dict keys $scenes] 0]} { incr count }
      }
    }
  }
  puts "clock report: $clock has $count sinks"
}
close $out

# Leave out the spare flops, whose clock pins are tied low
# A spare flop on a clock, or any other register without one, stops the report.
set spare_flops 0
set faults {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set spare [string match spare_* [get_full_name $cell]]
  if {[dict exists $clocked [get_full_name $pin]]} {
    if {$spare} { lappend faults "spare flop [get_full_name $pin] takes a clock" }
    continue
  }
  if {$spare} {
    incr spare_flops
  } elseif {![string match *sram* [get_property $cell ref_name]]} {
    lappend faults "register [get_full_name $pin] takes no clock"
  }
}
puts "clock report: $spare_flops spare flops with the clock pin tied low left out"
if {[llength $faults]} {
  error "clock report: [llength $faults] clock pins wrong: [lrange $faults 0 9]"
}
