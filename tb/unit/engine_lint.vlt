`verilator_config
lint_off -file "*/sky130_sram_macros/*"
lint_off -file "*/sky130_fd_sc_hd/*"
lint_off -rule DECLFILENAME -file "*/sky130_*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/henc_hist.sv" -match "*p0_rdata*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/henc_builder.sv" -match "*p0_rdata*"
