# smu_top, settings of the 1.2 GHz speed grade

# Clock tree
# The leaf balance pads a leaf only as far as its launched setup slack allows.
export SMU_LEAF_SETUP_GUARD = 1

# Global routing
# The engines' early branches are balanced again on the first global route,
# after the gate and leaf balance (flow/smu_top/grade_1200/branch_balance.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(SMU_LEVEL_DIR)/grade_1200/pre_global_route.tcl
