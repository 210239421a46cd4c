# Further-HENC sign-off settings shared by both grades

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_buffer.buf_bank0.u_macro/addr0", "u_buffer.buf_bank0.u_macro/addr1", "u_buffer.buf_bank0.u_macro/wmask0", "u_buffer.buf_bank1.u_macro/addr0", "u_buffer.buf_bank1.u_macro/addr1", "u_buffer.buf_bank1.u_macro/wmask0", "u_buffer.buf_bank2.u_macro/addr0", "u_buffer.buf_bank2.u_macro/addr1", "u_buffer.buf_bank2.u_macro/wmask0", "u_buffer.buf_bank3.u_macro/addr0", "u_buffer.buf_bank3.u_macro/addr1", "u_buffer.buf_bank3.u_macro/wmask0", "u_engine.u_hist.hist_bank0.u_macro/addr0", "u_engine.u_hist.hist_bank0.u_macro/addr1", "u_engine.u_hist.hist_bank0.u_macro/wmask0", "u_engine.u_hist.hist_bank1.u_macro/addr0", "u_engine.u_hist.hist_bank1.u_macro/addr1", "u_engine.u_hist.hist_bank1.u_macro/wmask0", "u_engine.u_builder.build_scratch.u_macro/addr0", "u_engine.u_builder.build_scratch.u_macro/addr1", "u_engine.u_builder.build_scratch.u_macro/wmask0", "u_engine.u_cache.table_cache.u_macro/addr0", "u_engine.u_cache.table_cache.u_macro/addr1", "u_engine.u_cache.table_cache.u_macro/wmask0", "u_packer.u_lookup.code_table0.u_macro/addr0", "u_packer.u_lookup.code_table0.u_macro/addr1", "u_packer.u_lookup.code_table0.u_macro/wmask0", "u_packer.u_lookup.code_table1.u_macro/addr0", "u_packer.u_lookup.code_table1.u_macro/addr1", "u_packer.u_lookup.code_table1.u_macro/wmask0"]
reason = "the macro asks for 0.04 ns on its address and mask pins, which no cell meets at the slow corner; a buffer is placed beside each SRAM input, the layout flow holds the inputs to 0.3 ns, and the SDC holds every pin to 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# scan chain ends in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]
load_ff = 20

# functional ports while the chains shift
[[timing.port]]
name = "lit_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# clocks, resets and test inputs: drivers only
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "hclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "hresetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# bus slave inputs that carry no information for this slave
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ are answered alike, and the writable register bits are MODE[2:0] and CLEAR[0]"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_slave.req"]
gated_by = ["u_core_hold.stage2"]
reason = "toggle request from the bus side, held until acknowledged; the synchronizer is cleared in step with clk while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regs.ack"]
stages = 3
reason = "toggle acknowledge from the core side; the third stage keeps an acknowledge cleared by a core reset from being taken before the reset is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_slave.req_index", "u_control.u_slave.req_wdata", "u_control.u_slave.req_write"]
reason = "address, write flag and data are held from the launch of the request toggle until its acknowledge, and taken under the synchronized toggle; while no request is open they follow the bus, and the core end takes them only on a toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.ack_rdata"]
reason = "read data is held from the acknowledge toggle until the next request, and taken under the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer; a plain two-flop synchronizer in clk follows both edges of the pin and clears the core end of the register handshake in step with clk, so that the held read data is not disturbed as the reset falls"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the bus reset synchronizer, which clears only the bus slave's transfer state and read data register in hclk; its level also gates the slave's address decode and write launch in two named gates fed from the root of its tree, ahead of those clears, and reaches the request toggle and write_held as data through them, each deciding alone; an open request's toggle, fields and write data and the acknowledge synchronizer keep their state through the reset, and the bus reset reaches nothing in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the bus side sees the core reset through a plain synchronizer and clears its request toggle in step with hclk"

# test mode takes the reset pins straight to the flip-flops
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls the resets; the pins are held static while the chains shift"
