# One corner in a session

source flow/setup.tcl

# Open a table that the sessions of several corners fill in turn
proc open_table {path header} {
  set new [expr {![file exists $path] || [file size $path] == 0}]
  set handle [open $path a]
  if {$new} {
    puts $handle $header
  }
  return $handle
}

# Read the corner's cells and SRAM view, and the layout
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)

# Read the sign-off's parasitics of the corner before the constraints
# The SDC's port delays refer to the register nearest the mean clock arrival
# at every corner of the session, on the wires that are loaded when the SDC
# is read. A second corner, or no wires yet, picks another register, and on
# release 1.2.1 that took 26 ps off the hold of the core clock's port paths
# at ff (record r112). A placed design comes without SPEF, and is timed with
# ideal clocks on wires that the caller estimates after the constraints.
set sdc $::env(SDC)
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    error "corner session: no parasitics for $corner at $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc $sdc

# Propagate the built clock trees and read the parasitics again, as the
# sign-off does after its constraints
# Even then the router's timer gives slacks up to 4 ps away from the
# sign-off's at the port gates' enables and reset pins of release 1.2, but up
# to 0.11 ns on a few register paths at ss, and up to 0.23 ns on port paths,
# whose reference register its branch of the SDC's procedures picks
# otherwise (record r112). Its figures are not judged.
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  set session_setup "timed by the router at $corner alone on the sign-off's parasitics $spef and $sdc, set up as the sign-off sets up a corner"
} else {
  set session_setup "timed by the router at $corner alone with ideal clocks on placement estimates and $sdc"
}
append session_setup ", and the sign-off's own figures are the ones judged"
