# A damaged copy for the cell checks' own test
source $::env(SMU_ROOT)/flow/common/util.tcl
read_db $::env(SMU_DB)
set block [smu_block]
set level [$block getName]

# spares within 40 um of the first flop of the cluster register
set pattern [dict get {smu_engine *u_requant/block_scale_q* smu_top u_regs/*} $level]
set target ""
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set target $inst
    break
  }
}
if {$target eq ""} { smu_fail "damage: no flop named like $pattern" }
lassign [smu_inst_center $target] target_x target_y
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  lassign [smu_inst_center $inst] x y
  if {hypot($x - $target_x, $y - $target_y) < 40.0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

# at the top, the spare flops near u_engine0's spare_out pin
if {$level eq "smu_top"} {
  set pin [[$block findInst u_engine0] findITerm spare_out]
  set box [$pin getBBox]
  set pin_x [smu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
    lassign [smu_inst_center $inst] x y
    if {hypot($x - $pin_x, $y - $pin_y) < 40.0} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# every RVT cell to its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} { continue }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
if {$removed == 0 || $swapped == 0} { smu_fail "damage: $removed spares removed, $swapped cells swapped" }
puts "damage: $removed spares removed around [$target getName], $swapped cells swapped to SLVT"
write_db $::env(SMU_DAMAGED)
