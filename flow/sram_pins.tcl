# Slew at the SRAM inputs

source flow/corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl

# Read the extracted wires of each corner
foreach corner {slow fast} {
  if {![file exists $::env(SPEF_$corner)]} {
    error "sram inputs: no parasitics for the $corner corner at $::env(SPEF_$corner)"
  }
  read_spef -corner $corner $::env(SPEF_$corner)
}

# List the worst edges at the SRAM inputs in use
set limit $::env(SRAM_INPUT_SLEW)
set inputs [get_pins -of_objects [get_cells -filter "ref_name==sky130_sram_1kbyte_1rw1r_32x256_8" *] -filter "direction==input"]
set out [open $::env(REPORT) w]
puts $out "corner\tpin\tslew_ns"
foreach corner {slow fast} {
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
    with_output_to_variable text {report_slews -corner $corner $pin}
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
      error "sram inputs: no slew read at [get_full_name $pin]"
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
  puts [format "sram inputs %s: %d pins, worst %.3f ns at %s, %d over %.2f ns" $corner $counted $worst $worst_pin $over $limit]
  dict set over_by_corner $corner $over
}
close $out

# Fail on any pin over the limit at either corner
if {[dict get $over_by_corner slow] + [dict get $over_by_corner fast] > 0} {
  error "sram inputs: pins over $limit ns"
}
