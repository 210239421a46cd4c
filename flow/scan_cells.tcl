# Scan twins of the flops

# Map each flop to the scan flop of the same function and drive.
set scan_twins {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
  sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
  sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
  sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
  sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
  sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
}

proc scan_twin {name} {
  global scan_twins
  if {![regexp {^(.*)_(\d+)$} $name -> base drive]} { return "" }
  if {![dict exists $scan_twins $base]} { return "" }
  set twin [dict get $scan_twins $base]
  set db [ord::get_db]
  foreach size [list $drive 1 2 4] {
    if {[$db findMaster ${twin}_$size] ne "NULL"} { return ${twin}_$size }
  }
  error "scan: no scan twin for $name"
}
