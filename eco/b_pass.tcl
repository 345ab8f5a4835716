# A pass of the B stepping after its first route, in a process of its own.
# SMU_ECO_STEP=route routes the nets with corner spacings or router
# violations left again, as eco/corner_route.tcl does, but lands every pin
# that had a V1 via in the base on that via alone. SMU_ECO_STEP=extend
# routes nothing and extends the line ends at the corners left, those of
# held nets too where SMU_ECO_EXTEND_HELD is 1 (the top's fix stage).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/eco/b_route.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# A violation against a held net of the base comes back while only the
# ECO's net moves (eco_b_z0 against net9867 on the B top of T22's landed
# copy), so the next pass routes both, each base pin on its base via.
set ::eco_violation_partners 1

set stem $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL)
set pass $::env(SMU_ECO_PASS)
set eco_report [open $stem.txt a]
set reroute [lmap name [eco_read_lines ${stem}_nets.txt] { eco_net $name }]
set corners [eco_read_lines ${stem}_corners.txt]

switch -- $::env(SMU_ECO_STEP) {
  extend {
    set ::eco_decoder [odb::dbWireDecoder]
    if {[info exists ::env(SMU_ECO_EXTEND_HELD)] && $::env(SMU_ECO_EXTEND_HELD) eq "1"} {
      set ::eco_b_extend_held 1
    }
    eco_note "eco: pass $pass, line ends extended at [llength $corners] corners"
    eco_b_extend_ends $corners [lmap net $reroute { $net getName }]
    eco_corner_list $reroute ${stem}_corners.txt
  }
  route {
    set violations [eco_read_lines ${stem}_violations.txt]
    # Blockages of the earlier passes stay, so that no net goes back to a
    # corner or a violation it has left.
    set blockages {}
    foreach {kind make} {blocked eco_corner_blockage violations_blocked eco_violation_blockage} {
      set items [concat [eco_read_lines ${stem}_$kind.txt] \
        [expr {$kind eq "blocked" ? $corners : $violations}]]
      set channel [open ${stem}_$kind.txt w]
      foreach item $items {
        puts $channel $item
        lappend blockages [$make $item]
      }
      close $channel
    }
    set nets [lsort -unique [lmap item [concat $corners $violations] { lindex $item 1 }]]
    set nets [lmap name $nets { eco_net $name }]
    eco_note "eco: pass $pass, [llength $nets] nets routed again, [llength $blockages] blockages"
    set plan [eco_b_strict_plan [eco_access_plan $nets] [eco_b_base_block $::env(RESULTS_DIR)/base.odb]]
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    eco_detail $nets $plan ${stem}_drc_$pass.rpt $pass
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    if {![design_is_routed]} {
      smu_fail "eco: nets left unrouted"
    }
    eco_corner_list $reroute ${stem}_corners.txt
    eco_violation_list $reroute ${stem}_drc_$pass.rpt ${stem}_violations.txt
  }
  default {
    smu_fail "eco: SMU_ECO_STEP is route or extend, not $::env(SMU_ECO_STEP)"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $eco_report
