# Libraries and design

set_thread_count $::env(THREADS)

# Read the technology and the cells
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_timing_views {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}
