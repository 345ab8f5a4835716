# Clock gates balanced again on the routed top, one round a session
# The gate balance before global routing (flow/common/balance_route.tcl)
# works on the first global route. On the test top built after the scan
# chains' return walk (2026-12-22), the writeback gate's 254 registers came
# out 49.8 ps before the mean of the top's registers at SS on the routed
# parasitics, though the balance had left every gate within 39 ps. Here the
# same balance pads an early gate (or takes a buffer from a late one) on the
# start database's extracted SPEF, and routes the nets it changed.
#
# One round a session: a pad takes the gate's place on the gate's input net,
# and that net's SPEF names the gate's pin, not the pad's, so a second round
# in the same session reads the pad's input without its wire. In T15, whose
# fix stage ran four rounds in one session, the store's gate so got seven
# pads, the first of them 90.6 ps behind a 155 um wide net at FF, and the top
# missed hold by 41.7 ps at sign-off. The stage extracts the routed result
# (flow/smu_top/fix_extract.tcl) before the next round; leaves under a gate
# changed in the same round are left for the next one.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/flow/smu_top/fix_common.tcl
load_design $::env(SMU_FIX_START).odb $::env(SMU_FIX_START).sdc

set stem $::env(REPORTS_DIR)/eco_fix_balance
set eco_report [open $stem.txt a]
set eco_is_routed 1
set ::eco_used {}
set ::eco_moved {}
set ::eco_route_iterations 30
set round $::env(SMU_FIX_ROUND)

fix_parasitics
eco_note [format "fix: balance round %s, start, setup %.1f ps, hold %.1f ps" $round [fix_worst max] [fix_worst min]]
set before [fix_signatures]
set masters [fix_masters]
# nets that the round before left with a corner spacing or a violation
set leftover [fix_leftover_nets $stem]
remove_fillers
global_route -start_incremental

proc smu_balance_estimate {} {}
proc smu_balance_finish {} {}
set ::smu_balance_rounds 1
set ::smu_balance_skip_changed 1
source $::env(SMU_COMMON_DIR)/gate_balance.tcl

set changed [fix_changed_nets $before]
set unchanged_flag $::env(RESULTS_DIR)/balance_unchanged
file delete $unchanged_flag
if {[llength $changed] == 0 && [llength $leftover] == 0} {
  eco_note "fix: balance round $round changed nothing"
  close [open $unchanged_flag w]
  close $eco_report
  exit
}
eco_note "fix: balance round $round changed [llength $changed] nets"
fix_legalise $masters
set ::eco_touched [concat $changed $leftover]
eco_route $stem
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $eco_report
