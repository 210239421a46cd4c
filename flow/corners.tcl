# Slow and fast corners

source flow/setup.tcl

# Read both corners, each SRAM by its typical view
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
