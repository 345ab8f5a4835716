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

# In the base's land stage a corner is first taken away by extending a line
# end (eco/b_route.tcl) where there is room, and only the nets left are
# routed again, the respin's pins on their landings and the others on any
# point inside the pin (flow/common/landings.tcl).
set land [string match land_* $::env(SMU_ECO_LEVEL)]
if {$land} {
  source $::env(SMU_ROOT)/eco/b_route.tcl
  source $::env(SMU_ROOT)/flow/common/landings.tcl
  set ::eco_decoder [odb::dbWireDecoder]
  set extend [lrange $corners 0 end]
  set corners [eco_b_extend_ends $extend [lmap net $reroute { $net getName }]]
  eco_note "eco: pass $pass, [expr {[llength $extend] - [llength $corners]}] of [llength $extend] corners\
    taken away by extending a line end"
}

# Blockages of the earlier passes stay, so that no net goes back to a
# corner it has left.
set earlier [eco_read_lines ${stem}_blocked.txt]
set blocked [concat $earlier $corners]
set channel [open ${stem}_blocked.txt w]
foreach corner $blocked { puts $channel $corner }
close $channel
set blockages [lmap corner $blocked { eco_corner_blockage $corner }]

set violations_blocked [concat [eco_read_lines ${stem}_violations_blocked.txt] $violations]
set channel [open ${stem}_violations_blocked.txt w]
foreach violation $violations_blocked { puts $channel $violation }
close $channel
# In the land stage a violation often stands at a landing, which cannot
# move, and a blockage there only added violations (T15's first land
# passes), so both nets of it are routed again without one.
if {!$land} {
  foreach violation $violations_blocked {
    lappend blockages [eco_violation_blockage $violation]
  }
}

set nets [dict create]
foreach corner [concat $corners $violations] {
  dict set nets [lindex $corner 1] [eco_net [lindex $corner 1]]
}

# A land-stage corner that an earlier pass already blocked and routed
# around has come back, so the nets beside it are routed again too.
if {$land} {
  set earlier [lmap corner $earlier { lrange $corner 0 2 }]
  foreach corner $corners {
    if {[lsearch -exact $earlier [lrange $corner 0 2]] < 0} { continue }
    set name [lindex $corner 2]
    dict set nets $name [eco_net $name]
    eco_note "eco: pass $pass routes $name again, beside a corner of [lindex $corner 1] that came back"
  }
}
set nets [dict values $nets]
eco_note "eco: pass $pass, [llength $nets] nets routed again, [llength $blockages] blockages"
if {[llength $nets] == 0} {
  # every corner went by extension, and no violation is left
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  eco_corner_list $reroute ${stem}_corners.txt
  close [open ${stem}_violations.txt w]
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  close $eco_report
} else {
if {$land} {
  land_index
  set plan [land_pass_plan $nets]
} else {
  set plan [expr {$::eco_keep_m1 ? [eco_access_plan $nets] : {}}]
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
eco_detail $nets $plan ${stem}_drc_$pass.rpt $pass
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
if {![design_is_routed]} {
  smu_fail "eco: nets left unrouted"
}
if {$land} {
  # nets of the pass that the stage had not routed (the other nets of
  # violations) join the stage's nets
  set names [lsort -unique [concat [lmap net $reroute { $net getName }] [lmap net $nets { $net getName }]]]
  set channel [open ${stem}_nets.txt w]
  foreach name $names { puts $channel $name }
  close $channel
  set reroute [lmap name $names { eco_net $name }]
}
eco_corner_list $reroute ${stem}_corners.txt
eco_violation_list $reroute ${stem}_drc_$pass.rpt ${stem}_violations.txt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $eco_report
}
