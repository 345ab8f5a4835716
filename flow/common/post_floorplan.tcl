# After floorplan: scan swap ahead of the power grid
source $::env(SMU_ROOT)/flow/scan/swap.tcl

# Revision tie cells
# Both cells of each revision bit stay, so that a metal-only respin can move
# the bit from one to the other. No repair may remove or merge them. No
# supply rule exists yet at this point, and global_connect skips dont_touch
# cells, so the top's grid script (flow/smu_top/pdn.tcl) ties their supply
# pins by hand.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_revision/g_bit* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
puts "post floorplan: $revision_ties revision tie cells kept"
