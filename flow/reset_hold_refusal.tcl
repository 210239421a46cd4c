# Reset tree with its held-off logic moved to a leaf

# Write a copy of the placed layout in which the gates that the bus reset
# holds off hang on one of the tree's last buffers, as a tree that balanced
# them with the flops would leave them. The reset tree report must refuse it.
source flow/setup.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Find the root's logic pins and a buffer of the last level
set synchronizer $::env(SYNCHRONIZER)
set root [$block findInst "${synchronizer}.reset_tree_root"]
set leaf [$block findInst "${synchronizer}.reset_tree1_0"]
if {$root eq "NULL" || $leaf eq "NULL"} {
  error "reset hold refusal: $synchronizer has no tree root or no buffer reset_tree1_0"
}
set root_net [[$root findITerm X] getNet]
set leaf_net [[$leaf findITerm X] getNet]
$root_net setDoNotTouch 0
$leaf_net setDoNotTouch 0
set moved 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [string match "${synchronizer}.reset_tree*" [$inst getName]]} continue
  $iterm disconnect
  $iterm connect $leaf_net
  incr moved
}
if {$moved == 0} {
  error "reset hold refusal: $synchronizer's root feeds no logic"
}
puts "reset hold refusal: moved $moved logic pins of $synchronizer to [$leaf getName]"
write_db $::env(OUT_ODB)
