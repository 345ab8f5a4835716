# A damaged copy for the clock report's own test: one register off its clock
source $::env(SMU_ROOT)/flow/common/util.tcl
read_db $::env(SMU_DB)
set victim ""
foreach inst [[smu_block] getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} { smu_fail "damage: no register" }
[$victim findITerm CLK] disconnect
puts "damage: [$victim getName] taken off its clock"
write_db $::env(SMU_DAMAGED)
file copy -force [file rootname $::env(SMU_DB)].sdc [file rootname $::env(SMU_DAMAGED)].sdc
