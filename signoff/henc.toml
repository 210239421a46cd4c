include = "signoff/henc.limits.toml"
design = "design.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
