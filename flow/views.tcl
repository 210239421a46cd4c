# Hand-off timing views of one corner

source flow/setup.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires with the corner's rules
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_DIR)/henc_$::env(VIEW_CORNER).spef

# Write the timing model of the block
# One corner a session, since a session with several corners gives the fast
# view the slow corner's clock-to-output delays.
write_timing_model -library_name henc_$::env(VIEW_CORNER) $::env(VIEW_DIR)/henc_$::env(VIEW_CORNER).lib
