# Hand-off netlist timed on its parasitics

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Read the cells, the SRAM and the block's netlist
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/henc.v
link_design henc

# Read the functional constraints behind the built tree and the block's own
# parasitics
read_spef $views/henc_$corner.spef
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $views/henc_func.sdc
set_propagated_clock [all_clocks]

# Report the worst paths
report_worst_slack -max
report_worst_slack -min
report_tns
