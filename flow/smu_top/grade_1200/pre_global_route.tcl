# Before global routing, 1.2 GHz grade: the clock tree's long hops split on a
# global route of their own (clock_hops.tcl), then the level's own step
# (flow/smu_top/pre_global_route.tcl: a first global route and the clock
# balances on it), then the engines' early branches balanced again on that
# route (branch_balance.tcl). The scripts stand beside this file.
source $::env(SMU_LEVEL_DIR)/grade_1200/clock_hops.tcl
smu_clock_hops
source $::env(SMU_LEVEL_DIR)/pre_global_route.tcl
source $::env(SMU_LEVEL_DIR)/grade_1200/branch_balance.tcl
smu_branch_route_balance
smu_balance_finish
