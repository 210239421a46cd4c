# Further-HENC scan shift mode, grade henc90
# Written by scripts/grade_constraints.py from constraints/henc_shift.sdc; do not edit.

set shift_period 50.0

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test inputs
# Hold scan_en and test_mode high, as in shift, so that every flop takes its
# scan input, every clock gate is open and the reset pins come straight from
# the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The SRAM address and mask pins are held to this limit in place of the
# macro's 0.04 ns, as in functional mode.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# Scan chains
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set budget [expr {0.4 * $shift_period}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $budget $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $budget $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$bus -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[8]}]

# Functional ports
# The functional ports are still clocked while the chains shift. Give them the
# same share of the shift period as the chain ports.
set literal_inputs [get_ports {lit_valid lit_data[*] lit_half lit_end lit_end_next lit_page out_ready}]
set_input_delay {*}$core -max $budget $literal_inputs
set_input_delay {*}$core -min 0.0 $literal_inputs
set core_outputs [get_ports {lit_ready out_valid out_data[*] out_last}]
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max $budget $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max $budget $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# Resets
# With test_mode high the reset pins reach every flop without a synchronizer.
# The tester holds them steady while the chains shift, so bound their paths to
# the shift budget instead of a clocked delay, and drop hold.
set_max_delay $budget -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock crossing
# No chain mixes the clocks, so only functional paths cross here. Bound them
# as in functional mode, to the budget of a shift cycle, and drop hold between
# the unrelated clocks.
set_max_delay $budget -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $budget -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
