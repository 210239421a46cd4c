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

# Take the SRAM port gates off the clock before the tree
# The tree builder clocks the SRAMs on a tree of their own, about 2 ns ahead
# of the flops. The buffer and code-table reads are half-cycle paths that
# need the flops' edge, so each port's gate is taken off before the tree and
# fed after it, beside its pin, as a leaf of the tree.
set sram_pins [detach_sram_clocks]

# Give each clock gate's registers gates of their own, in clusters
# A cluster of at most 8 registers within 60 um is what one gate drives on
# one net within the slew limit at the slow corner (record r77).
split_clock_gates $::env(CTS_GATE_SINKS) $::env(CTS_GATE_SPAN) sky130_fd_sc_hd__sdlclkp_4
detailed_placement

# Limit the slew at the registers to 0.18 ns at the slow corner, and the span
# of the sinks of one tree cell to 60 um. Left to the libraries' pace,
# registers saw up to 385 ps there (record r63). The trees reach the clock
# gates and the ungated registers, and each gate drives its cluster alone, so
# that the time behind every gate is the same. With 0.2 ns and no bound on
# the span, leaf buffers drove sinks across the whole packer region (285 um),
# and registers saw 149 ps at the typical corner (floorplan document, clocks).
# Two cells of a tree stand at most CTS_BUFFER_DISTANCE apart (450 um, set in
# flow/backend.mk). Unbounded, the root and trunk wires reached 182 ps at tt
# on release 1.2's placement; at 150 um the trees grew to 18 levels and 6 ns
# of insertion delay at ss.
build_clock_trees {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} $::env(CTS_SINK_SLEW) $::env(CTS_SKEW) {clk hclk} $::env(CTS_LEAF_SPAN) $::env(CTS_BUFFER_DISTANCE) $::env(CTS_TRUNK_CELL) $::env(CTS_LEAF_CELLS) $::env(CTS_LEAF_SINKS)

# Split the tree nets whose loads see edges over CTS_MAX_SLEW at ss
# The tree builder holds the registers alone to its slew limit. Inside the
# trees, the clock gates' inputs saw up to 166 ps at the typical corner in
# release 1.1.1 and 190 ps on release 1.2's first tree, over the
# specification's 150 ps.
split_slow_clock_nets $::env(CTS_MAX_SLEW) 4 $::env(CTS_WIDE_SHARE)


# Feed every port gate through a relay and a buffer that drives its wire.
# Hung straight on leaf nets, the gates near the tree arrived 20 to 40 ps
# after the latest register at ss, and a net one level up came 0.45 ns
# early. The relay, a clock buffer or a clock delay buffer, sets the time,
# and the buffer behind it carries the long wire, so that the tree net sees
# one pin more. A wire over 400 um to the gate is repeated twice: the far
# read ports of the code tables, 700 to 1,100 um from their drive buffers,
# saw 185 ps at tt on one buffer's wire and 153 to 165 ps with one repeater.
buffer_sram_clocks $sram_pins sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__sdlclkp_2 3.0 sky130_fd_sc_hd__clkbuf_16 0.0 0.0 400.0

# Put the first buffer of each clock beside its pin
# The tree's root buffer of hclk stood 479 um from the pin, and the net to
# it, with an antenna diode, reached 0.433 ns at ss and 262 ps at tt in
# release 1.1.1, the worst pin inside the trees. The port's own driver now
# sees a few microns of wire, and a clkbuf_16 drives the long one.
set block [ord::get_db_block]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set loads {}
  set reach 0
  foreach iterm [$port_net getITerms] {
    if {[string match *__diode* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$reach <= 20000} {
    puts [format "clock pins: %s drives cells within %.1f um" $port [expr {$reach / 1000.0}]]
    continue
  }
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] "${port}_pin_buffer"]
  set buffer_net [odb::dbNet_create $block "${port}_pin_buffer_net"]
  $buffer_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffer_net
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [group_at $x $y]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  set_dont_touch [get_cells "${port}_pin_buffer"]
  puts [format "clock pins: %s drives a buffer beside its pin, in front of %d cells up to %.1f um away" $port [llength $loads] [expr {$reach / 1000.0}]]
}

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

# Feed each SRAM port gate from the net, and size it, its relay and the
# pin's buffer, so that its SRAM pin arrives with the registers. A net one
# level up the tree comes about 0.45 ns earlier, more than the sizes of the
# gate and buffer move it, so the relay may also be a clock delay buffer: the
# far read port of code_table1, 726 um from the tree, arrived 48 ps after
# the latest register from one net and 0.13 ns before the earliest from the
# next. An SRAM clocked earlier launches its read data earlier, so hold is
# repaired again behind it, the tree nets that the relays slowed are split,
# and the feeds are chosen once more on the registers' final arrivals.
# The guard keeps each SRAM pin inside the registers' range by that much
set sram_clock_guard $::env(CTS_SRAM_GUARD)

# Clock the buffer banks early and the code tables' read ports late within
# the range
# The read from a buffer bank after the falling edge reaches the code tables'
# port 1 address by the next rising edge, the tightest path at 90 MHz. On the
# first layout of release 1.4's RTL, buf_bank0's clock arrived at 3.658 ns at
# ss and code_table0's at 3.310 ns, which left that path +0.005 ns (record
# r118). The code tables' own reads and the buffer banks' writes keep more
# than 1 ns there. Aimed late too, the code tables' port 0 clocks came 5 ps
# before the earliest register at ff on the routed layout.
set sram_clock_early {u_buffer.buf_bank*.u_macro/clk0}
set sram_clock_late {u_packer.u_lookup.code_table*.u_macro/clk1}
set sram_clock_stages {
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__clkbuf_1} {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__clkbuf_2}
  {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__clkbuf_4} {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_8}
}
# The delay buffers come in steps of their own. Without the 18, the weaker 25
# and the 50 steps, build_scratch's read port arrived 1 ps before the
# earliest register at ff on release 1.6's first layout.
set sram_clock_relays {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
# The feeds' slew is held to the tree's own target on placement estimates.
# At 0.24 ns one tree net that fed five SRAM relays and two tree buffers 400
# um away read 0.203 ns at ss on the estimates and 0.249 ns at ss and
# 153.6 ps at tt on the sign-off's extraction of release 1.6's third layout,
# over the 150 ps limit inside the trees (record r132).
set sram_clock_feed_slew $::env(CTS_MAX_SLEW)
tune_sram_clocks clk $sram_clock_stages $sram_clock_relays $sram_clock_guard 0.17 $sram_clock_feed_slew \
  $sram_clock_early $sram_clock_late
if {$::env(CTS_BALANCE_QUANTILE) ne ""} {
  balance_clock_leaves $::env(CTS_MAX_SLEW) $::env(CTS_BALANCE_QUANTILE) \
    {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2
     sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
split_slow_clock_nets $::env(CTS_MAX_SLEW) 2 $::env(CTS_WIDE_SHARE)
tune_sram_clocks clk $sram_clock_stages $sram_clock_relays $sram_clock_guard 0.17 $sram_clock_feed_slew \
  $sram_clock_early $sram_clock_late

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
