# Netlist for the equivalence proof with clock gate copies folded

# The clock tree stage gives each cluster of a gate's registers a copy of the
# gate, which the equivalence checker can't pair with the RTL's one gate.
# Each copy whose clock, enable and test enable come from the same nets as
# its gate's, through buffers and inverter pairs alone, hands its loads to
# the gate and is dropped. The layout itself is not written.

source flow/setup.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc stop {message} {
  puts "fold: STOP $message"
  exit 1
}

# Follow a net back through buffers and inverters to the net that feeds them,
# with the count of inverters passed
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sky130_fd_sc_hd__*inv_*} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match {sky130_fd_sc_hd__*buf_*} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $inverted]
}

# Fold each copy into its gate
set folded 0
foreach inst [$block getInsts] {
  set gate_name [$inst getName]
  while {[regexp {^(.*)_(copy|split)[0-9]+(_[0-9]+)?$} $gate_name -> gate_name]} {}
  if {$gate_name eq [$inst getName]} continue
  if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    stop "[$inst getName] has no gate $gate_name"
  }
  foreach pin {CLK GATE SCE} {
    set copy_net [[$inst findITerm $pin] getNet]
    set gate_net [[$gate findITerm $pin] getNet]
    if {$copy_net eq "NULL" || $gate_net eq "NULL" || [source_net $copy_net] ne [source_net $gate_net]} {
      stop "[$inst getName]/$pin and $gate_name/$pin come from different nets"
    }
  }
  set copy_out [[$inst findITerm GCLK] getNet]
  set gate_out [[$gate findITerm GCLK] getNet]
  if {$copy_out eq "NULL" || $gate_out eq "NULL"} {
    stop "[$inst getName] or $gate_name drives nothing"
  }
  foreach iterm [$copy_out getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $gate_out
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_out
  incr folded
}
puts "fold: $folded gate copies folded into their gates"
if {$folded == 0} {
  stop "no gate copy found"
}
write_verilog $::env(OUT_NETLIST)
