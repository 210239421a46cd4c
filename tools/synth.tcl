# Synthesis of henc

set out $::env(SYNTH_OUT)
file mkdir $out

# Read the libraries
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written
# Keep every register of the text, constant and equal ones too, so that the
# sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend parameters -blackbox $macro
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(SYNTH_MACRO_MODELS) {*}$::env(RTL_FILES)

# Keep the units apart, so that every cell of the flat netlist carries its
# unit's path and the floorplan can give each unit its region.
set_keep_hierarchy {*}$::env(SYNTH_KEEP)
link_design

# Constrain
read_sdc -read_dir /opt/signoff -read_dir constraints -read_dir constraints90 $::env(SDC_FILE)

# Keep the instantiated clock gates, also those that are always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# Keep the instantiated tie cells, whose outputs a metal-only release moves.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]

# Build
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/henc.v

# Report
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
