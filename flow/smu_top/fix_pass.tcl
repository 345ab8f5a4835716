# Another routing pass of a session of the top's fix stage
# As eco/corner_route.tcl, but both nets of each router violation are routed
# again (the session before lists the other net too, since
# flow/smu_top/fix_common.tcl sets ::eco_violation_partners) and a violation
# gets no blockage. In the first test of the extracted balance on T15's
# routed top, passes that routed only the stage's own net around a blocked
# box left M2 shorts between two clock nets that the balance had changed and
# held signal nets through passes 2 to 4, and the stage failed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/flow/smu_top/fix_common.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set stem $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL)
set pass $::env(SMU_ECO_PASS)
set eco_report [open $stem.txt a]
set ::eco_route_iterations 30
set reroute [lmap name [eco_read_lines ${stem}_nets.txt] { eco_net $name }]
set corners [eco_read_lines ${stem}_corners.txt]
set violations [eco_read_lines ${stem}_violations.txt]

# Corner blockages of the earlier passes stay, so that no net goes back to a
# corner it has left.
set blocked [concat [eco_read_lines ${stem}_blocked.txt] $corners]
set channel [open ${stem}_blocked.txt w]
foreach corner $blocked { puts $channel $corner }
close $channel
set blockages [lmap corner $blocked { eco_corner_blockage $corner }]

set nets [dict create]
foreach item [concat $corners $violations] {
  dict set nets [lindex $item 1] [eco_net [lindex $item 1]]
}

# Neighbours of a violation
# A violation between two nets that both were routed again can stay where
# the pins around it leave the router no other way: on T22 an M3 short
# between two u_drain nets beside new delay buffers came back through five
# passes. From the third pass on, the signal nets of every cell within
# 1.5 um of a violation are routed again too, clock nets apart.
# Corner spacings are treated so as well, both of their nets and the cells
# within 1.5 um of the corner: on a trial of this stage on T22, two corners
# of u_drain/net4314, a 56-pin net among the registers of u_drain, came back
# when net4314 alone was routed again, and pass 3 left 12 router violations.
if {$pass >= 3} {
  set grow [expr {round(1.5 * [smu_dbu])}]
  set boxes [lmap item $violations {
    lassign $item - - x1 y1 x2 y2
    list [expr {round($x1 * [smu_dbu]) - $grow}] [expr {round($y1 * [smu_dbu]) - $grow}] \
      [expr {round($x2 * [smu_dbu]) + $grow}] [expr {round($y2 * [smu_dbu]) + $grow}]
  }]
  foreach item $corners {
    lassign $item - - other x y
    set net [[smu_block] findNet $other]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets $other $net
    }
    lappend boxes [list [expr {round($x * [smu_dbu]) - $grow}] [expr {round($y * [smu_dbu]) - $grow}] \
      [expr {round($x * [smu_dbu]) + $grow}] [expr {round($y * [smu_dbu]) + $grow}]]
  }
  set added 0
  foreach inst [[smu_block] getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach window $boxes {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { set near 1; break }
    }
    if {!$near} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} { continue }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
      dict set nets [$net getName] $net
      incr added
    }
  }
  eco_note "eco: pass $pass, $added nets of cells beside [llength $violations] router violations and [llength $corners] corner spacings routed again with them"
}
set nets [dict values $nets]
if {[llength $nets] == 0} {
  smu_fail "eco: pass $pass has no net to route"
}
eco_note "eco: pass $pass, [llength $nets] nets routed again (both nets of each violation), [llength $blockages] corner blockages"
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
eco_detail $nets {} ${stem}_drc_$pass.rpt $pass
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
if {![design_is_routed]} {
  smu_fail "eco: nets left unrouted"
}
# the other nets of violations join the session's nets
set names [lsort -unique [concat [lmap net $reroute { $net getName }] [lmap net $nets { $net getName }]]]
set channel [open ${stem}_nets.txt w]
foreach name $names { puts $channel $name }
close $channel
set reroute [lmap name $names { eco_net $name }]
eco_corner_list $reroute ${stem}_corners.txt
eco_violation_list $reroute ${stem}_drc_$pass.rpt ${stem}_violations.txt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $eco_report
