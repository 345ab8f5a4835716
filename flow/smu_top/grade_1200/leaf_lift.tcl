# Early leaves lifted to a late share of the top's registers on the first
# global route (1.2 GHz grade)
# The leaf balance of flow/common/gate_balance.tcl lifts early leaves to the
# registers' mean and leaves late ones as they are. On the grade's first
# global route the top's tree came out about 110 ps later than on the
# placement estimate, unevenly, and the registers of the shared unit spread so
# far around the mean that the repair read setup -117.8 ps into u_shared's
# context registers and hold -112.6 ps into its product registers. Here the
# same leaf balance, with its setup guard, lifts every early leaf to the
# arrival below which SMU_LEAF_LIFT (a share, 0 to 1) of the top's registers
# on clk stand, so that the spread shrinks from below to the late leaves.
proc smu_leaf_lift {share} {
  smu_balance_estimate
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$clocks ne "clk"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} { smu_fail "leaf lift: no register on clk" }
  set arrivals [lsort -real $arrivals]
  set index [expr {min([llength $arrivals] - 1, int($share * [llength $arrivals]))}]
  set target [lindex $arrivals $index]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "leaf lift: registers from %.1f to %.1f ps, mean %.1f ps; target %.1f ps (%.0f%% of them)" \
    [lindex $arrivals 0] [lindex $arrivals end] $mean $target [expr {100.0 * $share}]]
  smu_leaf_balance $target
}
