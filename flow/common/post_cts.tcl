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
  [$inst findITerm $pin] connect [[$best findITerm CLK] getNet]
  puts [format "post cts: %s/%s on the leaf of %s (%.1f um)" $inst_name $pin [$best getName] $best_distance]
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
