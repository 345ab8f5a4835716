# Slew margin of the global route's repairs
# The earlier stages repair to 40% below the slew limits. At 40% here,
# repair_design stopped FastRoute with GRT-0228 (an edge usage of 65535) on
# run T14; 20% routed.
set ::env(SLEW_MARGIN) 20

# Before global routing: the clock nets' non-default rules come off
# FastRoute stopped in the repair after global routing with GRT-0228 (an edge
# usage of 65535 near the clock port) on run T9, whose clock nets near the
# port carry double-spacing rules. Without the rules it routes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre global route: non-default rules taken off $cleared nets"


# Clock balance on global routing
# The estimate after the tree ignores the engines, which block M1 to M6 over
# most of the die, so branches that cross the engine column came out longer
# once routed. In T11 the root wire of the gated branches grew from 17.8 fF
# to 44.2 fF and its buffer from 52 to 158 ps at SS, and the registers' skew
# from 93 ps after the tree to 184 ps at global routing. The gates and early
# leaves are balanced again here on a first global route, ahead of the flow's
# own routing and its hold repair.
source $::env(SMU_COMMON_DIR)/rc.tcl
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
source $::env(SMU_COMMON_DIR)/balance_route.tcl
source $::env(SMU_LEVEL_DIR)/cts/east_spine.tcl
smu_east_spine_balance
smu_gate_hoist
source $::env(SMU_COMMON_DIR)/gate_balance.tcl
