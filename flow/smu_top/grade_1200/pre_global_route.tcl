# Before global routing, 1.2 GHz grade: the level's own step
# (flow/smu_top/pre_global_route.tcl), then the engines' early branches
# balanced again on its global route (branch_balance.tcl beside this file).
source $::env(SMU_LEVEL_DIR)/pre_global_route.tcl
source $::env(SMU_LEVEL_DIR)/grade_1200/branch_balance.tcl
smu_branch_route_balance
smu_balance_finish
