# Abstract of a hardened level for the one corner in CORNERS
# Each corner is written in a session of its own, because with both loaded the
# fast view gets the slow clock-to-output. Every input, the clock too, gets an
# ideal drive, because write_timing_model would count the SDC's driving cell
# into every arc (about 25 ps from the clock's).
source $::env(SCRIPTS_DIR)/load.tcl
set source_stage $::env(ABSTRACT_SOURCE)
set sdc_stage [dict get {3 3_place.sdc 4 4_cts.sdc 5 5_route.sdc 6 6_final.sdc} [string index $source_stage 0]]
# global placement alone leaves the floorplan's SDC
if {![file exists $::env(RESULTS_DIR)/$sdc_stage]} {
  set sdc_stage 2_floorplan.sdc
}
load_design $source_stage.odb $sdc_stage
source $::env(SMU_COMMON_DIR)/rc.tcl
if {[string match 6_* $source_stage] && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

if {![string match 3_* $source_stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

set corner $::env(CORNERS)
set out $::env(SMU_ABSTRACT_DIR)
file mkdir $out
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq [lindex $::env(SMU_CORNERS_ALL) 0]} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
