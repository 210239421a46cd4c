# Supply grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps over the logic, and straps across the die
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 56.0 -offset 13.6

# Lay met5 pairs over the turned rings
# A turned ring's met4 sides run along the row, parallel to met5, so a strap
# only meets one where it lies on it. Each set of pairs covers one pair of
# ring sides (outer VSS, inner VDD) in both rows. The straps are the block's
# supply pins and also serve the logic between the rows.
foreach strap_set $ring_strap_sets {
  lassign $strap_set first offset spacing
  add_pdn_stripe -grid core -layer met5 -width $ring_strap_width -spacing $spacing \
    -pitch $ring_strap_pitch -offset $offset -starts_with $first -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro rings
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

source flow/check_supply.tcl
