# Further-HENC functional mode, grade henc90
# Written by scripts/grade_constraints.py from constraints/henc_func.sdc; do not edit.

set core_period 11.111
set bus_period 20.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test inputs
# Hold scan_en and test_mode low, as in functional operation, so that no
# shift path or reset bypass is timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the cell derate on the SRAM, whose Liberty is typical only.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The SRAM asks for 0.04 ns on its address and mask pins, which no cell
# reaches at the slow corner. The flow's Liberty copy drops that limit, and
# those pins are held to the design's limit here, as is every other pin, with
# a driver placed beside each.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# Literal input from the match stage
set core [at_mean_arrival clk]
set literal_inputs [get_ports {lit_valid lit_data[*] lit_half lit_end lit_end_next lit_page}]
set_input_delay {*}$core -max 8.1 $literal_inputs
set_input_delay {*}$core -min 0.0 $literal_inputs
set_output_delay {*}$core -max 8.1 [get_ports lit_ready]
set_output_delay {*}$core -min 0.0 [get_ports lit_ready]

# Compressed output to the flash-channel framer
set_input_delay {*}$core -max 5.0 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 5.0 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*] out_last}]

# AHB-Lite slave
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 9.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 9.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# Scan chain ends
# The chain ports keep their shift budget here, because the last flop of each
# chain still drives its output while scan_en is low.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$bus -max [expr {0.4 * $bus_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max [expr {0.4 * $bus_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers.
# Bound each pin's path to its synchronizers to one core period instead of a
# clocked budget, and drop hold, which has no meaning for an unclocked pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock crossing
# clk and hclk are asynchronous. The register request and acknowledge are
# toggles through two-flop synchronizers, and the address, write flag and data
# that go with them are held until the far side answers, as are the
# synchronized resets. Bound every path between the clocks to one core period
# so that held words settle before the far side can see the toggle, and drop
# hold, which has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
