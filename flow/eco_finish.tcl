# Read-port clock ECO: final views

source flow/setup.tcl
source $::env(PNR_STEPS)
read_views
read_timing_views
read_def $::env(IN_DEF)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

# Check the SRAM clock pins
# The pins of the changed read ports must sit on a tie output, and every
# other SRAM clock pin must still take the core clock.
set tied 0
set clocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set name [$inst getName]/$pin
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      stop "$name is not connected"
    }
    set bank [regsub {\.u_macro$} [$inst getName] {}]
    if {$pin eq "clk1" && $bank in $::env(ECO_BANKS)} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}]
      if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne "LO"} {
        stop "$name is not on a tie-low output"
      }
      if {[llength [get_property [get_pins $name] clocks]]} {
        stop "$name still takes a clock"
      }
      incr tied
    } else {
      if {[get_name [get_property [get_pins $name] clocks]] ne "clk"} {
        stop "$name does not take the core clock"
      }
      incr clocked
    }
  }
}
puts "eco: $tied SRAM clock pins tied low, $clocked on the core clock"
if {$tied != [llength $::env(ECO_BANKS)]} {
  stop "$tied pins tied low, [llength $::env(ECO_BANKS)] expected"
}

# Check antennas and route markers on the whole layout
set antennas [check_antennas -report_file $::env(OUT_DIR)/7_final_antenna.rpt]
set markers [count_route_markers $::env(OUT_DIR)/7_final_drc.rpt]
puts "eco: antenna violations $antennas, route markers $markers"
if {$antennas != 0 || $markers != 0} {
  stop "the layout has $antennas antenna violations and $markers route markers"
}

# Write the layout and netlist
write_db $::env(OUT_DIR)/7_final.odb
write_verilog $::env(OUT_DIR)/7_final.v
write_sdc $::env(OUT_DIR)/7_final.sdc
