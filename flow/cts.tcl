# Clock tree

source flow/corners.tcl
source $::env(PNR_STEPS)
read_db $::env(IN_ODB)
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/sram_clock.tcl
source flow/clock_gates.tcl
source flow/pin_drivers.tcl

# Hold the cells beside the SRAM pins where placement put them
# Left movable, the legalizer pulled read data buffers up to 100 um away from
# their pins, towards their loads, when the gate copies below went in, and a
# read pin then drove 135 um of wire (26.3 fF of its 27.6 fF, release 1.0).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_driver [$inst getName]] || [string match *_reader [$inst getName]]
      || [string match *_driver_feed [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the trees of clk and hclk
# The tree builder clocks the SRAMs on a tree of their own, about 2 ns ahead
# of the flops. The buffer and code-table reads are half-cycle paths that
# need the flops' edge, so the SRAM clock pins are taken off before the tree
# and given clock buffers of their own after it, as leaves of the tree.
set sram_pins [detach_sram_clocks]

# Give each clock gate's registers gates of their own, in clusters
# A cluster of at most 8 registers within 60 um is what one gate drives on
# one net within the slew limit at the slow corner (record r77).
split_clock_gates 8 60 sky130_fd_sc_hd__sdlclkp_4
detailed_placement

# Limit the slew at the registers to 0.18 ns at the slow corner, and the span
# of the sinks of one tree cell to 60 um. Left to the libraries' pace,
# registers saw up to 385 ps there (record r63). The trees reach the clock
# gates and the ungated registers, and each gate drives its cluster alone, so
# that the time behind every gate is the same. With 0.2 ns and no bound on
# the span, leaf buffers drove sinks across the whole packer region (285 um),
# and registers saw 149 ps at the typical corner (floorplan document, clocks).
build_clock_trees {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} 0.18 0.4 {clk hclk} 60
buffer_sram_clocks $sram_pins sky130_fd_sc_hd__clkbuf_8 3.0 sky130_fd_sc_hd__clkbuf_16 200.0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Read the constraints again behind the tree
# The port delays follow the mean arrival at the registers, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load on the new nets
repair_design
detailed_placement

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement

# Feed each SRAM clock buffer from the net that puts its SRAM with the
# registers. An SRAM clocked earlier launches its read data earlier, so hold
# is repaired again behind it, and the feeds are chosen once more on the
# registers' final arrivals, which the hold repair moves by a few ps.
set sram_clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
tune_sram_clocks clk $sram_clock_buffers 0.05 0.25 0.55
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
tune_sram_clocks clk $sram_clock_buffers 0.02 0.25 0.55

# Legalize the SRAM clock buffers that the second choice made wider
detailed_placement
check_placement -verbose

# Check the scan enable tree
set scan_enable_nets 0
set scan_enable_fanout 0
set scan_enable_depth 0
set pending [list [list [get_nets -of_objects [get_ports scan_en]] 1]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  incr scan_enable_nets
  set scan_enable_depth [expr {max($scan_enable_depth, $depth)}]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set scan_enable_fanout [expr {max($scan_enable_fanout, [llength $loads])}]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [get_property $cell ref_name]]} {
      lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] [expr {$depth + 1}]]
    }
  }
}
puts "scan_en tree: $scan_enable_nets nets, $scan_enable_depth levels, largest fanout $scan_enable_fanout"

# Report
estimate_parasitics -placement
report_design_area
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT_DIR)/5_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $::env(OUT_DIR)/5_cts_hold.txt

# Save
write_db $::env(OUT_DIR)/5_cts.odb
write_sdc $::env(OUT_DIR)/5_cts.sdc
