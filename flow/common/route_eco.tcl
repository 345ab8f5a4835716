# Timing repair on the routed database
# The flow's last repair works on global-route estimates, so the endpoints
# that extraction finds short are repaired here and only the nets whose
# pins changed are routed again. The result replaces 5_route.odb, and the
# routed database as the router left it is kept as 5_route_before_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Shift paths get hold repair as in the flow, so scan_en stays free.
unset_case_analysis [get_ports scan_en]

proc smu_eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc smu_eco_report {label} {
  puts "route eco $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
}

smu_eco_extract
smu_eco_report before

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Nets on every new, moved or resized instance lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
puts "route eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Route
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

smu_eco_extract
smu_eco_report after

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
