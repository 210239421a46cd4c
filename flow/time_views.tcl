# Hand-off netlist timed on its parasitics

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_GRADE)_${mode}_$corner.sdc

# Read the cells, the SRAM and the block's netlist
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/henc.v
link_design henc

# Read the block's own parasitics
read_spef $views/henc_$corner.spef
report_parasitic_annotation

# Sort the drivers without parasitics by kind
# A driver is left out of the SPEF only where its net has no wire. That is
# expected for an output without a net and for a net without a load, and a
# fault wherever the net carries a signal to a load.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
array set kinds {tie 0 no_net 0 no_load 0 signal 0}
foreach name [split $unannotated \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "views: no pin $name in the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [get_nets $name]
  }
  if {$net eq "NULL"} {
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {[string match *__conb_* $cell] ? "tie" : "no_net"}]
  } else {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set kind [expr {$loads ? "signal" : "no_load"}]
  }
  incr kinds($kind)
  if {$kind eq "signal"} {
    puts "views: $name drives a load and has no parasitics"
  }
}
puts "views: unannotated drivers at $corner: $kinds(tie) tie-cell outputs without a net,\
  $kinds(no_net) other outputs without a net, $kinds(no_load) nets without wire or load,\
  $kinds(signal) nets that carry a signal"
if {$kinds(signal)} {
  error "views: $kinds(signal) nets that carry a signal have no parasitics in henc_$corner.spef"
}

# Refuse any file that the constraints would source
# The hand-off SDC must stand alone, so the check fails on a source line as
# it would in a session that cannot reach the file.
rename source views_source
proc source {args} {
  error "views: the SDC sources [lindex $args end]"
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $views/$sdc
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
  puts [format "views: %s period %.3f ns in %s" $clock [get_property [get_clocks $clock] period] $sdc]
}

# Report the worst paths
puts "views: $mode at $corner alone on the hand-off netlist, henc_$corner.spef and $sdc, and the sign-off's own figures are the ones judged"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
