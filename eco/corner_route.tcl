# Another routing pass of the ECO for the nets with corner spacings left
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set stem $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL)
set pass $::env(SMU_ECO_PASS)
set eco_report [open $stem.txt a]
set reroute [lmap name [eco_read_lines ${stem}_nets.txt] { eco_net $name }]
set corners [eco_read_lines ${stem}_corners.txt]
set violations [eco_read_lines ${stem}_violations.txt]

# Blockages of the earlier passes stay, so that no net goes back to a
# corner it has left.
set blocked [concat [eco_read_lines ${stem}_blocked.txt] $corners]
set channel [open ${stem}_blocked.txt w]
foreach corner $blocked { puts $channel $corner }
close $channel
set blockages [lmap corner $blocked { eco_corner_blockage $corner }]

set violations_blocked [concat [eco_read_lines ${stem}_violations_blocked.txt] $violations]
set channel [open ${stem}_violations_blocked.txt w]
foreach violation $violations_blocked { puts $channel $violation }
close $channel
foreach violation $violations_blocked {
  lappend blockages [eco_violation_blockage $violation]
}

set nets [dict create]
foreach corner [concat $corners $violations] {
  dict set nets [lindex $corner 1] [eco_net [lindex $corner 1]]
}
set nets [dict values $nets]
eco_note "eco: pass $pass, [llength $nets] nets routed again, [llength $blockages] blockages"
set plan [expr {$::eco_keep_m1 ? [eco_access_plan $nets] : {}}]
foreach net $nets { odb::dbWire_destroy [$net getWire] }
eco_detail $nets $plan ${stem}_drc_$pass.rpt $pass
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
if {![design_is_routed]} {
  smu_fail "eco: nets left unrouted"
}
eco_corner_list $reroute ${stem}_corners.txt
eco_violation_list $reroute ${stem}_drc_$pass.rpt ${stem}_violations.txt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $eco_report
