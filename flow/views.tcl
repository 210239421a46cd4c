# Hand-off timing view of one corner

source flow/setup.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)

# Read the corner's hand-off parasitics and constraints
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts "views: timed by the router at $::env(VIEW_CORNER) alone on the hand-off parasitics $::env(VIEW_SPEF) and the model's constraints $::env(VIEW_SDC), which leave out the port drivers, so these slacks are the model's own, and the sign-off's figures are the ones judged"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Write the timing model of the block
# One corner a session, since a session with several corners gives the fast
# view the slow corner's clock-to-output delays.
set library $::env(VIEW_GRADE)_$::env(VIEW_CORNER)
write_timing_model -library_name $library $::env(VIEW_DIR)/$library.lib
