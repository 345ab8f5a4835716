# Parasitics of a database of the top's fix stage, extracted as the flow's
# final report does (flow/smu_top/fix_balance.tcl). Extraction orders the
# wires again, so the database is read and not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SMU_FIX_START).odb $::env(SMU_FIX_START).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SMU_FIX_START).spef
