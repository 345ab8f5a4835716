# Clock balance on global-route parasitics
# Sourced ahead of gate_balance.tcl at the top. Each round of the balance
# routes what the last one changed, then estimates from global routing.
set ::smu_balance_incremental 0

proc smu_balance_route {} {
  if {$::smu_balance_incremental} {
    detailed_placement
    global_route -end_incremental
    set ::smu_balance_incremental 0
  }
}

proc smu_balance_estimate {} {
  smu_balance_route
  estimate_parasitics -global_routing
  global_route -start_incremental
  set ::smu_balance_incremental 1
}

# The estimator is left on placement, because repair_design stopped on the
# routed estimate left from inside an incremental route (EST-0104).
proc smu_balance_finish {} {
  smu_balance_route
  estimate_parasitics -placement
}
