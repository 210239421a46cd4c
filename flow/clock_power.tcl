# Clock tree power estimate

source flow/setup.tcl
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the workload's enable activity of every clock gate
# The copies of a gate share its enable, so each copy takes the activity of
# the gate it was copied from. The table gives toggles a second and the
# share of time high, and names a pin instance.pin with Tcl escapes.
set activity_file $::env(GATE_ACTIVITY)
if {![file exists $activity_file]} {
  error "clock power: no activity table at $activity_file"
}
set gate_activity [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\.(GATE|GCLK)\)" \{(\S+) (\S+)\}$} $line -> name pin density duty]} continue
  if {[regexp {_copy\d+$} $name]} continue
  regsub -all {\\(.)} $name {\1} name
  dict set gate_activity $name $pin [list [expr {$density * 1e-9}] $duty]
}
close $handle
puts "clock power: enable activity of [dict size $gate_activity] clock gates from $activity_file"

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc set_activity {pin activity} {
  lassign $activity density duty
  set_power_activity -pins $pin -density $density -duty $duty
}

# Walk each clock's trees from its port
# Every net of a tree toggles twice a period with a duty of one half. A clock
# gate or gate copy passes on its gate's workload activity, and buffers behind
# it (the SRAM pin buffers) pass that on unchanged. The scan enable of every
# gate is held low, as in the workload.
set clock_cells [dict create]
set pending {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources]} continue
  set period [get_property $clock period]
  foreach source $sources {
    lappend pending [list [get_nets -of_objects $source] [list [expr {2.0 / $period}] 0.5]]
  }
  puts [format "clock power: %s toggles twice every %.3f ns" [get_name $clock] $period]
}
if {![llength $pending]} {
  error "clock power: no clock with a source port"
}
set visited [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net activity
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [get_full_name $net]]} continue
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set_activity $pin $activity
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *__diode* $master]} continue
    set_activity $pin $activity
    set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[regexp {__s?dlclkp_} $master]} {
      set name [regsub {(_copy\d+)?(_split\d+(_\d+)?)*$} [plain_name $cell] {}]
      if {![dict exists $gate_activity $name GATE] || ![dict exists $gate_activity $name GCLK]} {
        error "clock power: no enable activity for [plain_name $cell] (gate $name)"
      }
      set_activity [get_pins -of_objects $cell -filter "name==GATE"] [dict get $gate_activity $name GATE]
      set sce [get_pins -quiet -of_objects $cell -filter "name==SCE"]
      if {[llength $sce]} {
        set_power_activity -pins $sce -density 0.0 -duty 0.0
      }
      dict set clock_cells [plain_name $cell] $cell
      lappend pending [list [get_nets -of_objects $output] [dict get $gate_activity $name GCLK]]
    } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_} $master]} {
      dict set clock_cells [plain_name $cell] $cell
      lappend pending [list [get_nets -of_objects $output] $activity]
    } elseif {[regexp {__(inv|clkinv)\w*_} $master]} {
      lassign $activity density duty
      dict set clock_cells [plain_name $cell] $cell
      lappend pending [list [get_nets -of_objects $output] [list $density [expr {1.0 - $duty}]]]
    }
  }
}
puts "clock power: [dict size $clock_cells] cells on [dict size $visited] clock nets"

# Count the loads of a net by kind
proc load_counts {net} {
  set counts [dict create registers 0 gates 0 buffers 0 srams 0 others 0]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {clkp_} $master]} {
      dict incr counts gates
    } elseif {[regexp {__(s?e?df|dlx|dlrt|dlrb)} $master]} {
      dict incr counts registers
    } elseif {[string match *sram* $master]} {
      dict incr counts srams
    } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+|inv|clkinv)\w*_} $master]} {
      dict incr counts buffers
    } elseif {![string match *__diode* $master]} {
      dict incr counts others
    }
  }
  return $counts
}

# Write each clock cell's power and the wire and pins that it drives
set out [open $::env(REPORT) w]
puts $out [join {instance cell internal_w switching_w leakage_w total_w wire_pf pins_pf registers gates buffers srams others} "\t"]
set total 0.0
foreach name [lsort [dict keys $clock_cells]] {
  set cell [dict get $clock_cells $name]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage power
  set total [expr {$total + $power}]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set counts [load_counts $net]
  puts $out [join [list $name [get_property $cell ref_name] $internal $switching $leakage $power \
    [get_property $net wire_capacitance] [get_property $net pin_capacitance] \
    [dict get $counts registers] [dict get $counts gates] [dict get $counts buffers] [dict get $counts srams] [dict get $counts others]] "\t"]
}
close $out
puts [format "clock power: estimate %.3f mW over %d cells at the typical corner, written to %s" \
  [expr {$total * 1e3}] [dict size $clock_cells] $::env(REPORT)]
