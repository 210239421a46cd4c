# Further-HENC limits
kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, supply grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted at 4 mW for the drop
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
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

# literal input from the match stage
[[timing.port]]
name = "lit_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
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

# power on the workload, release 1.3: the clock tree's cost recovered
# (release 1.2: 86.99 mW, clock tree 19.26 mW)
[[goal]]
figure = "power_mw"
max = 85.0
