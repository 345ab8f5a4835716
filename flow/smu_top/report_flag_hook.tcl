# Estimate of the B stepping's NaN flag path on a base top, split at the hook
# The B stepping would register each engine's sticky flag in the free spare
# flop next to its spare_out pin (the hook), then run it to the register
# block's read data. Neither part exists in the base, so each is estimated
# from the base's own clock arrivals at SS on its extracted parasitics and
# from figures of the released B top (B-T17, SS, its extracted SPEF), where
# the flag ran from u_engine3/spare_out to u_regs/read_data[1] unregistered:
#   the B engine's clk to spare_out arc            504.9 ps
#   spare_out to read_data[1]/D, eight spare cells  578.9 ps
#   setup of read_data[1] (SDFHx1, 112 ps slew)      38.9 ps
# and a clock-to-output of 92.0 ps for the hook's SDFHx1 (E18, SS).
# Part A is spare_out to the hook's D (a few um of wire, taken as 5 ps), part B
# the hook's output along B-T17's run. Each should keep 50 ps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/flow/common/util.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max

set engine_to_flag 504.9
set flag_run 578.9
set capture_setup 38.9
set hook_clock_to_output 92.0
set hook_wire 5.0
set aim 50.0

set period [get_property [get_clocks clk] period]
set uncertainty 27.0
set block [smu_block]

# Launching clocks are read late and capturing clocks early, as a setup
# check reads them, without the common path's credit. The session loads the
# slow corner alone (CORNERS=slow), so that the early arrivals are the slow
# corner's.
proc clock_arrival {pin_name edge} {
  set pin [get_pins $pin_name]
  if {[llength $pin] == 0} { smu_fail "flag hook: no pin $pin_name" }
  set arrival [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { smu_fail "flag hook: no arrival at $pin_name" }
  return $arrival
}

# Hooks: the spare flops of the groups
set hooks {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_} [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
  lassign [smu_inst_center $inst] x y
  lappend hooks [list $x $y [$inst getName]]
}
if {[llength $hooks] == 0} { smu_fail "flag hook: no spare flops" }

if {$::env(CORNERS) ne "slow"} { smu_fail "flag hook: run with CORNERS=slow, not $::env(CORNERS)" }
set capture_pin [lindex [get_pins -hierarchical -filter "name == CLK" {u_regs/read_data[1]*}] 0]
if {$capture_pin eq ""} { smu_fail "flag hook: no register u_regs/read_data\[1\]" }
set capture_clock [clock_arrival [get_full_name $capture_pin] min]

set worst_a 1e6
set worst_b 1e6
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smu_engine"} { lappend engines [$inst getName] }
}
if {[llength $engines] != 4} { smu_fail "flag hook: [llength $engines] engines, 4 expected" }
foreach engine [lsort $engines] {
  set pin [[$block findInst $engine] findITerm spare_out]
  set box [$pin getBBox]
  set pin_x [smu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  set best_distance 1e9
  foreach hook $hooks {
    lassign $hook x y name
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set engine_clock [clock_arrival $engine/clk max]
  set hook_capture [clock_arrival $best/CLK min]
  set hook_launch [clock_arrival $best/CLK max]

  set arrival_a [expr {$engine_clock + $engine_to_flag + $hook_wire}]
  set slack_a [expr {$hook_capture + $period - $uncertainty - $capture_setup - $arrival_a}]
  set arrival_b [expr {$hook_launch + $hook_clock_to_output + $flag_run}]
  set slack_b [expr {$capture_clock + $period - $uncertainty - $capture_setup - $arrival_b}]
  set worst_a [expr {min($worst_a, $slack_a)}]
  set worst_b [expr {min($worst_b, $slack_b)}]
  puts [format "flag hook: %s hook %s %.1f um from spare_out, clocks engine %.1f hook %.1f read data %.1f ps, part A %.1f ps, part B %.1f ps" \
    $engine $best $best_distance $engine_clock $hook_launch $capture_clock $slack_a $slack_b]
}
puts [format "flag hook: at %.0f ps, worst part A %.1f ps, worst part B %.1f ps (estimates, aim %.0f ps each)" \
  $period $worst_a $worst_b $aim]
