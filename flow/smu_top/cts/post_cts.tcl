# After the clock tree
# The east strip's branches are built first, so that the gate balance and the
# engines' early branch that follow see the writeback registers where they
# will stay.
source $::env(SMU_COMMON_DIR)/rc.tcl
source $::env(SMU_LEVEL_DIR)/cts/east_spine.tcl
set_propagated_clock [all_clocks]
smu_east_spine
smu_south_spine
smu_spine_lone_registers
smu_spine_sweep
smu_east_spine_balance

source $::env(SMU_COMMON_DIR)/post_cts.tcl
