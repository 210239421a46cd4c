# Hand-off parasitics of one corner

# Read the layout from the final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Give the cuts their resistance
# The technology LEF gives the cut layers none, so every via would count as
# a short. These are the sign-off's values.
foreach {layer ohms} $::env(VIEW_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires with the corner's rules
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES) \
  -max_res $::env(VIEW_MERGE_OHMS) -coupling_threshold $::env(VIEW_COUPLING_FF)
write_spef $::env(VIEW_SPEF)
