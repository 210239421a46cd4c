# Metal-only ECO: final database, netlist and constraints

source flow/setup.tcl
source $::env(PNR_STEPS)
read_views
read_timing_views
read_def $::env(IN_DEF)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

# Check antennas and route markers on the whole layout
set antennas [check_antennas -report_file $::env(OUT_DIR)/7_final_antenna.rpt]
set markers [count_route_markers $::env(OUT_DIR)/7_final_drc.rpt]
puts "eco: antenna violations $antennas, route markers $markers"
if {$antennas != 0 || $markers != 0} {
  stop "the layout has $antennas antenna violations and $markers route markers"
}

# Write the layout and netlist
write_db $::env(OUT_DIR)/7_final.odb
write_verilog $::env(OUT_DIR)/7_final.v
write_sdc $::env(OUT_DIR)/7_final.sdc
