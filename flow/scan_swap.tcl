# Scan flop swap

source flow/setup.tcl
read_timing_views
read_db $::env(IN_ODB)
source flow/scan_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin
# The enable joins scan_en now; the scan inputs stay open until the chains
# are stitched by place after global placement.
set swapped 0
set kept 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      incr kept
      puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
    continue
  }
  lappend flops $inst $twin
}

# Replace each flop by a new instance of the same name, as the scan twin
# has more pins than the flop and cannot take its place directly.
foreach {inst twin} $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept sequential cells without a twin"

write_db $::env(OUT_ODB)
