# After global routing: hold misses that repair left get delay buffers at
# their pins, then the changed nets are routed again and the guides rewritten.
source $::env(SMU_COMMON_DIR)/hold_mend.tcl
global_route -start_incremental
estimate_parasitics -global_routing
smu_hold_mend [expr {$::env(HOLD_SLACK_MARGIN) * 0.5}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
