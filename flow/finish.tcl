# Final views

source flow/corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write the layout and netlist
write_db $::env(OUT_DIR)/7_final.odb
write_def $::env(OUT_DIR)/7_final.def
write_verilog $::env(OUT_DIR)/7_final.v
write_sdc $::env(OUT_DIR)/7_final.sdc

# Report on placement estimates
# The extractor keeps no parasitics of a layout with shorts, so the figures
# here are estimates, and sign-off extracts its own.
source flow/rc.tcl
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT_DIR)/7_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $::env(OUT_DIR)/7_final_hold.txt
