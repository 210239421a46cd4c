# Hand-off views read back

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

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

# Read the block's timing view
read_liberty $views/henc_$corner.lib
set cell [get_lib_cells */henc]
if {[llength $cell] != 1} {
  error "views: no cell henc in $views/henc_$corner.lib"
}
set ports [get_lib_pins -of_objects $cell]
puts "views: timing view $corner with [llength $ports] pins"
