# Constraint coverage

# Report what no constraint reaches, so that the stage's log check stops on it.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks

# Report register pins without a clock
# The block buffer's banks never use their read port, whose clock pin the RTL
# ties low, and the spare flops' clock pins are tied low too. Every other pin
# without a clock stops the stage.
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set held_low {}
set spare_low {}
set unclocked_pins {}
foreach line [split $unclocked "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set iterm [[ord::get_db_block] findITerm $name]
  set held 0
  set spare [string match spare_* $name]
  if {$iterm ne "NULL" && ([[[$iterm getInst] getMaster] getType] eq "BLOCK" || $spare) && [$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__conb* [[[$other getInst] getMaster] getName]]
          && [[$other getMTerm] getName] eq "LO"} {
        set held 1
      }
    }
  }
  if {$held && $spare} {
    lappend spare_low $name
  } elseif {$held} {
    lappend held_low $name
  } else {
    lappend unclocked_pins $name
  }
}
puts "check setup: [llength $held_low] SRAM clock pins tied low: $held_low"
puts "check setup: [llength $spare_low] spare flops with the clock pin tied low"
if {[llength $unclocked_pins]} {
  puts "There are [llength $unclocked_pins] unclocked register pins: $unclocked_pins"
}
