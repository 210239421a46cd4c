# Hand-off abstract and netlist

source flow/setup.tcl
read_db $::env(IN_ODB)

# Write the abstract with every routing layer of the block shown as taken
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/henc.lef

# Write the netlist without and with the supply connections of every cell
write_verilog $::env(VIEW_DIR)/henc.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/henc_pg.v
