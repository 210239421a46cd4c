# Clock arrivals behind the port delays of one mode and corner

set corner $::env(VIEW_CORNER)

# Read the layout and its parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# Read the sign-off constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts "views: timed at $corner alone on the hand-off parasitics $::env(VIEW_SPEF) read before $::env(VIEW_SDC), as the sign-off sets up a corner, and the sign-off's own figures are the ones judged"

# Print the arrivals that the sign-off's SDC procedures give
# The timer takes a reference pin's late arrival for maximum delays and its
# early arrival for minimum delays, so both are written out beside the mean.
set arrivals [open $::env(VIEW_ARRIVALS) w]
foreach clock {clk hclk} {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "views: at_mean_arrival gives no reference register for $clock: $words"
  }
  set pin [lindex $words $at+1]
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "views: no rising arrival of $clock at [get_full_name $pin]: $report"
  }
  set line [format "%s %s %.4f %.4f %.4f %s" $corner $clock $mean $early $late [get_full_name $pin]]
  puts $arrivals $line
  puts "views: arrival $line"
}
close $arrivals
