# Placement

source flow/setup.tcl
read_timing_views
read_db $::env(IN_ODB)
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep ties apart from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Spread the presort's list
# Its insert compares both keys with every entry in one cycle, and at the
# placer's density the list gathered into one column of the centre strip
# that the global route overflowed (record r96).
set_placement_padding -instances [get_cells -hierarchical u_engine.u_builder.u_presort.*] -left 4 -right 4

# Place globally
# Leave the netlist alone while placing: buffers that the placer adds join
# no region and drift into empty rows far from their nets. Repair comes
# after, with each buffer placed beside its net.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD_SITES) -pad_right $::env(PLACE_PAD_SITES)
write_db $::env(OUT_DIR)/3_1_global.odb

# Place the spare cells by unit while the packer's region still stands
source flow/spare_cells.tcl
set spare_units {u_intake u_buffer u_sequencer u_control u_engine.u_hist u_engine.u_cache u_engine.u_scorer
  u_engine.u_builder.u_presort u_engine.u_builder u_engine.u_expander u_engine.u_header u_engine u_packer}
place_spare_clusters $spare_units 0.01 4 $::env(OUT_DIR)/spares.tsv

# Put five sets and three strong buffers at the bus slave's read data registers
# Every change to a register's read value ends at one of them, and all 32
# stand within about 60 um of each other (floorplan document, Spare cells).
place_register_cluster bus1 u_control {^u_control\.u_slave\.ahb_hrdata\\?\[\d+\\?\]} 5 {sky130_fd_sc_hd__buf_8 2} \
  $::env(OUT_DIR)/spares.tsv

# Put each REVISION patch tie beside its read data register
place_patch_ties {^u_control\.u_slave\.g_patch\\?\[(\d+)\\?\]\.u_tie$} {^u_control\.u_slave\.ahb_hrdata\\?\[([0-7])\\?\]}

# Dissolve the unit regions now that their cells are placed
# The placer keeps every other cell out of a unit's box, so the repair and
# clock tree cells of the packer's own nets stood outside it, a clock leaf
# buffer 250 um from its registers (record r90). The pin cells' region stays.
foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] eq "pin_cells"} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "placement: region [$region getName] dissolved"
  odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl

source flow/check_setup.tcl

# Buffer the ports and put the buffers at their pins
estimate_parasitics -placement
buffer_ports -inputs
# A buf_1 at an output drives the pin's 20 fF load and the wire to the pin,
# which left a scan output at 0.7503 ns at the slow corner (record r90).
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
source flow/pin_drivers.tcl
keep_port_buffers_at_pins

# Drive each SRAM input from a buffer beside it
drive_sram_inputs sky130_sram_1kbyte_1rw1r_32x256_8 sky130_fd_sc_hd__buf_4 3.0

# Feed the drivers more than 150 um deep in a gap through relays at its mouth
relay_deep_drivers sky130_fd_sc_hd__buf_8 150.0
set_dont_touch [get_cells {*_driver *_driver_feed}]
set_dont_touch [get_nets {*_driver_net *_driver_feed_net}]

# Hang each SRAM read data pin on a buffer beside it
# A buf_8 takes the read bus out of the gap. Its 6.9 fF input leaves the pin
# well within its 27.6 fF.
drive_sram_outputs sky130_sram_1kbyte_1rw1r_32x256_8 sky130_fd_sc_hd__buf_8 3.0
set_dont_touch [get_cells *_reader]
set_dont_touch [get_nets *_reader_net]

# Legalize the read data buffers now, while the gaps hold little else, and
# fix them there. Left to the legalizing after repair, one stood 90 um from
# its pin and loaded it with 30.4 fF (record r117).
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_reader [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the trees of the synchronized resets
# Repair would otherwise buffer the reset nets for slew alone, which left a
# chain of 17 buffers behind the core synchronizer in release 1.0. The levels
# {fanout reach_um}, the slew target and the wire limit are derived in the
# floorplan document (Reset distribution), and the trees are kept from later
# repair.
source flow/reset_tree.tcl
foreach synchronizer {u_core_reset u_control.u_bus_reset} {
  build_reset_tree $synchronizer {{16 200} {8 400} {4 800} {2 1400}} \
    {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} 0.3 600.0
}

# Repair slew, load and fanout
repair_design
detailed_placement

# Give every register that drives an output port, chain ends included, a
# spare cluster within 120 um, once the registers stand on legal sites. The
# margin to the floorplan document's 150 um is left to later legalizing.
place_port_clusters $spare_units 120.0 $::env(OUT_DIR)/spares.tsv

# Strengthen the SRAM input drivers and port buffers that stand far from
# their pins
size_far_drivers 100.0 sky130_fd_sc_hd__buf_16
size_far_port_buffers 100.0 sky130_fd_sc_hd__buf_16
detailed_placement
write_db $::env(OUT_DIR)/3_2_repaired.odb

# Repair setup ahead of the clock tree
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
detailed_placement

# Put the patch ties beside their registers again
# Repair and legalizing can move a read data register 45 um or more from
# its place at global placement, past the 50 um that the floorplan document
# allows between a tie and its register.
place_patch_ties {^u_control\.u_slave\.g_patch\\?\[(\d+)\\?\]\.u_tie$} {^u_control\.u_slave\.ahb_hrdata\\?\[([0-7])\\?\]}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT_DIR)/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(OUT_DIR)/3_place_hold.txt

# Save
write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v
