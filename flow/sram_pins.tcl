# Slew at the SRAM inputs and load on the read data pins

source flow/corner_session.tcl
puts "sram pins: $session_setup"

# Find the cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# List the worst edges at the SRAM inputs in use
set limit $::env(SRAM_INPUT_SLEW)
set inputs [get_pins -of_objects [get_cells -filter "ref_name==sky130_sram_1kbyte_1rw1r_32x256_8" *] -filter "direction==input"]
set out [open_table $::env(REPORT) "corner\tpin\tslew_ns"]
set worst 0.0
set worst_pin none
set over 0
set counted 0
foreach pin $inputs {
  if {[string match clk* [get_name $pin]]} continue
  set net [get_nets -of_objects $pin]
  if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction==output"]] == 0} continue
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {[string match sky130_fd_sc_hd__conb* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  with_output_to_variable text {report_slews $pin}
  if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
    error "sram pins: no slew read at [get_full_name $pin]"
  }
  set slew [expr {max($rise, $fall)}]
  incr counted
  if {$slew > $limit} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  puts $out "$corner\t[get_full_name $pin]\t$slew"
}
close $out
puts [format "sram inputs %s: %d pins, worst %.3f ns at %s, %d over %.2f ns" $corner $counted $worst $worst_pin $over $limit]

# List the load on each read data pin in use, in the session that is given
# the load table (the slow corner's)
set loads_over 0
if {[info exists ::env(LOAD_REPORT)]} {
  set load_limit $::env(READ_PIN_LOAD)
  set outputs [get_pins -of_objects [get_cells -filter "ref_name==sky130_sram_1kbyte_1rw1r_32x256_8" *] -filter "direction==output"]
  set load_report [open $::env(LOAD_REPORT) w]
  puts $load_report "pin\tload_ff\twire_ff"
  set worst 0.0
  set worst_pin none
  set counted 0
  set net_report [file join [file dirname $::env(LOAD_REPORT)] sram_read_net.txt]
  foreach pin $outputs {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    if {![llength [get_pins -of_objects $net -filter "direction==input"]]} continue

    # Read the net's capacitances, in pF, the larger of a range
    report_net -digits 5 [get_full_name $net] > $net_report
    set handle [open $net_report]
    set text [read $handle]
    close $handle
    if {![regexp {Pin capacitance: (?:[\d.]+-)?([\d.]+)} $text -> pin_load]
        || ![regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $text -> load]} {
      error "sram pins: no load read at [get_full_name $pin]"
    }
    set load [expr {1000.0 * $load}]
    set pin_load [expr {1000.0 * $pin_load}]
    incr counted
    if {$load > $load_limit} { incr loads_over }
    if {$load > $worst} {
      set worst $load
      set worst_pin [get_full_name $pin]
    }
    puts $load_report [format "%s\t%.2f\t%.2f" [get_full_name $pin] $load [expr {$load - $pin_load}]]
  }
  file delete $net_report
  close $load_report
  if {$counted == 0} {
    error "sram pins: no read data pin in use"
  }
  puts [format "sram read pins %s: %d pins, worst %.2f fF at %s, %d over %.1f fF" $corner $counted $worst $worst_pin $loads_over $load_limit]
}

# List the slack at the enable of each SRAM port's clock gate
# The gate takes its enable before the clock reaches it, which is earlier
# than at the macro's pin, so this is the chip select's tightest check.
set gate_report [open_table $::env(GATE_REPORT) "corner\tgate\tsram_pin\tsetup_slack_ns\thold_slack_ns"]
set gates 0
set worst_setup 1e30
set worst_hold 1e30
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==sky130_sram_1kbyte_1rw1r_32x256_8" *] -filter "name=~clk*"] {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set buffer [net_driver [$iterm getNet]]
  if {$buffer eq "NULL" || [string match sky130_fd_sc_hd__conb* [[$buffer getMaster] getName]]} continue
  set gate [net_driver [[$buffer findITerm A] getNet]]
  if {$gate eq "NULL" || ![string match sky130_fd_sc_hd__sdlclkp* [[$gate getMaster] getName]]} {
    error "sram pins: [get_full_name $pin] is not behind a port gate"
  }
  set enable [get_pins [$gate getName]/GATE]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "sram pins: no slack read at [get_full_name $enable]"
  }
  puts $gate_report [format "%s\t%s\t%s\t%.3f\t%.3f" $corner [$gate getName] [get_full_name $pin] $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  incr gates
}
close $gate_report
if {$gates == 0} {
  error "sram pins: no SRAM port gate found"
}
puts [format "sram gates %s: %d port gates, worst enable slack %.3f ns setup, %.3f ns hold" $corner $gates $worst_setup $worst_hold]

# Fail on any input over the slew limit, or any read pin over the load limit
if {$over > 0} {
  error "sram pins: inputs over $limit ns"
}
if {$loads_over > 0} {
  error "sram pins: read pins over $load_limit fF"
}
