# Further-HENC limits, 90 MHz speed grade
# The same block and layout as the 80 MHz product, timed with the core clock
# at 90 MHz. The match stage keeps its 8.1 ns, the framer 5.0 ns and the bus
# 9.0 ns each way, and scan shift stays at 20 MHz.
kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, supply grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted at 4.5 mW, the 80 MHz product's 4 mW scaled by the clock
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.5 }

# core clock, 90 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# bus clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# literal input from the match stage, whose select and ready sampling keep
# their 8.1 ns in the faster grade
[[timing.port]]
name = "lit_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# compressed output to the flash-channel framer
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AHB-Lite slave
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
load_ff = 20

# throughput and header latency from the workload run
[[goal]]
figure = "bench_block_cycles"
max = 1024

[[goal]]
figure = "bench_header_latency"
max = 1000

# outline frozen with the RTL: 2,197.88 x 1,370.88 um (1.6:1, 45% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 3012900
max = 3013200

# power on the workload at 90 MHz: the 80 MHz product's 85.0 mW scaled by
# the clock, the same energy a literal
[[goal]]
figure = "power_mw"
max = 95.6
