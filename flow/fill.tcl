# Row fill

# Fill the empty sites, decoupling cells first
# The decoupling cells are ordinary core cells to the placer, so remove_fillers
# leaves them in place. A stage that places cells after the fill takes them
# out with remove_decaps first.
proc fill_rows {} {
  # The ties' padding served the router's pin access, so it is dropped here:
  # a decoupling cell counts as a neighbour in the placement check, where
  # plain fill does not.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

  # Widest first, so plain fill takes only the last one or two sites of a gap
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  global_connect
  check_placement
}

# Remove the decoupling cells and plain fill
proc remove_decaps {} {
  remove_fillers
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: removed $removed decoupling cells"
}
