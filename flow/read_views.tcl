# Hand-off views read back

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set library $::env(VIEW_GRADE)_$corner

# Read the abstract with the kit's technology LEF
read_lef $::env(TECH_LEF)
read_lef $views/henc.lef
set master [[ord::get_db] findMaster henc]
if {$master eq "NULL"} {
  error "views: no macro henc in $views/henc.lef"
}
set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
puts [format "views: abstract henc %.2f x %.2f um, %d signal pins, %d supply pins" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins $supply_pins]

# Read the grade's timing view of the corner
read_liberty $views/$library.lib
set cell [get_lib_cells -quiet $library/henc]
if {[llength $cell] != 1} {
  error "views: no cell henc in a library $library in $views/$library.lib"
}
set ports [get_lib_pins -of_objects $cell]
puts "views: timing view $library with [llength $ports] pins"
