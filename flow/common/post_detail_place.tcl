# After detailed placement: setup repair with ideal clocks, legalization of
# what it changed, and supplies of the cells that placement added
# The flow repairs timing only after the clock tree otherwise, and the
# placement is judged on its own, so the worst paths are repaired here first.
source $::env(SMU_COMMON_DIR)/rc.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
