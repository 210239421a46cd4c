`verilator_config
lint_off -file "*/sky130_sram_macros/*"
lint_off -file "*/sky130_fd_sc_hd/*"
lint_off -rule DECLFILENAME -file "*/sky130_*"
