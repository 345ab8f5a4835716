# Setup slack of the requantizer's scale stage, which the B stepping's scale
# rule will lengthen by an 8-bit increment (500 ps of slack at SS are kept)
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SMU_REPORT_STAGE)] ? $::env(SMU_REPORT_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc
source $::env(SMU_COMMON_DIR)/rc.tcl
# the routed base's own extraction where there is one
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

set ends [get_pins -hierarchical -filter "name == D" *block_scale_q*]
if {[llength $ends] == 0} {
  puts "scale stage: no register named block_scale_q"
  exit 1
}
# The grade's flow holds the stage with a max delay of its own, which the
# stage's database keeps. The slack here is by the clock period, as sign-off
# times it.
unset_path_exceptions -to $ends
report_checks -to $ends -path_delay max -format full_clock_expanded -group_path_count 1
set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1]
set slack [get_property [lindex $paths 0] slack]
puts [format "scale stage: worst setup slack %.1f ps at %s, %s" $slack $stage $parasitics]
if {$slack < 500.0} {
  puts "scale stage: below the 500 ps kept for the B stepping"
  exit 1
}
