# After the clock tree: macros onto the register tree, the blocks' early
# branch, then timing repair
source $::env(SMU_COMMON_DIR)/util.tcl

set block [smu_block]
foreach entry $::smu_macro_clocks {
  lassign $entry inst_name pin peers
  set inst [$block findInst $inst_name]
  lassign [smu_inst_center $inst] x y
  set best ""
  set best_distance 1e9
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL"} { continue }
    lassign [smu_inst_center $peer] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} { smu_fail "post cts: no leaf for $inst_name/$pin" }
  # The macro's clock pin gets a leaf buffer of its own beside it, fed from
  # the net above the nearest register's leaf, so that it arrives with that
  # leaf and adds no load to it. On a shared leaf the bank's pin and two
  # spare flops 35 um away read 60.05 ps of slew at TT (E11).
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach candidate [$leaf_net getITerms] {
    if {[$candidate isOutputSignal]} { set leaf_driver [$candidate getInst] }
  }
  set feed ""
  if {$leaf_driver ne "" && [$leaf_driver findITerm A] ne "NULL"} {
    set feed [[$leaf_driver findITerm A] getNet]
  }
  if {$feed eq "" || $feed eq "NULL"} {
    [$inst findITerm $pin] connect $leaf_net
    puts [format "post cts: %s/%s on the leaf of %s (%.1f um)" $inst_name $pin [$best getName] $best_distance]
    continue
  }
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set px [smu_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set py [smu_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set name clk_macro_[string map {/ _ \\ {} [ _ ] _} $inst_name]_$pin
  set buffer [smu_new_inst [[$leaf_driver getMaster] getName] $name $px $py]
  set net [smu_new_net ${name}_net]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post cts: %s/%s on a leaf buffer of its own beside %s's leaf (%.1f um)" \
    $inst_name $pin [$best getName] $best_distance]
}

# Clock gates by their fanout
# The gates are dont_use, so no repair sizes them, and an ICGx1 that drives
# a leaf of 60 registers on its own broke the clock slew limit (T8). Each gate
# gets the smallest drive that its fanout after the tree allows.
set gate_sizes {8 ICGx1_ASAP7_75t_R 16 ICGx2_ASAP7_75t_R 24 ICGx3_ASAP7_75t_R 36 ICGx4_ASAP7_75t_R 1000000 ICGx5_ASAP7_75t_R}
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_R [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set fanout [expr {[llength [$net getITerms]] - 1}]
  foreach {limit master_name} $gate_sizes {
    if {$fanout <= $limit} { break }
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr resized
  }
}
puts "post cts: $resized clock gates resized for their fanout"

# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC)
if {[info exists ::env(SMU_SCALE_STAGE_KEEP)]} {
  source $::env(SMU_COMMON_DIR)/scale_stage_keep.tcl
}
source $::env(SMU_COMMON_DIR)/rc.tcl
estimate_parasitics -placement
source $::env(SMU_COMMON_DIR)/gate_balance.tcl
source $::env(SMU_COMMON_DIR)/early_branch.tcl
estimate_parasitics -placement

# Shift paths get hold repair too, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]

repair_timing_helper
if {[info exists ::env(SMU_HOLD_MEND)] && $::env(SMU_HOLD_MEND)} {
  source $::env(SMU_COMMON_DIR)/hold_mend.tcl
  smu_hold_mend [expr {$::env(HOLD_SLACK_MARGIN) * 0.5}]
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
