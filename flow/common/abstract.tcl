# Abstract of a hardened level for the one corner in CORNERS
# Each corner is written in a session of its own, because with both loaded the
# fast view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set source_stage $::env(ABSTRACT_SOURCE)
set sdc_stage [dict get {3 3_place.sdc 4 4_cts.sdc 5 5_route.sdc 6 6_final.sdc} [string index $source_stage 0]]
# global placement alone leaves the floorplan's SDC
if {![file exists $::env(RESULTS_DIR)/$sdc_stage]} {
  set sdc_stage 2_floorplan.sdc
}
set view_corner $::env(CORNERS)

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from it,
# and set_drive does not take it off. The BUFx2 on the clock port made E12's
# fast view read st_kind[0] 34 ps later than flat timing did, which hid hold
# misses at the top, so the copy read here has no set_driving_cell.
set in [open $::env(RESULTS_DIR)/$sdc_stage]
set lines [split [read $in] \n]
close $in
set sdc_copy $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set out [open $sdc_copy w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $out

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source_stage.odb
read_sdc $sdc_copy
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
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

set out_dir $::env(SMU_ABSTRACT_DIR)
file mkdir $out_dir
set lib_file $out_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner $lib_file

# Transition limit on the inputs
# The model's setup and hold values do not follow the input's transition, so
# the top must deliver what the block was timed with. Without a limit the top
# drove u_engine3's gamma/beta inputs over a long wire at 652 ps (T11), and the
# engine's first buffer there took 122 ps instead of 31 in flat timing. The
# block's own constraints drive its inputs from a BUFx2 (about 60 ps), and
# 150 ps leaves the top room for repeaters every 60 um or so.
set input_transition 150
set in [open $lib_file]
set text [read $in]
close $in
set count [regsub -all {\n(\s*)direction : input;} $text \
  "\n\\1direction : input;\n\\1max_transition : $input_transition;" text]
if {$count == 0} {
  error "abstract: no input pin in $lib_file"
}
set out [open $lib_file w]
puts -nonewline $out $text
close $out
puts "abstract: $view_corner view, $count input pins and buses limited to $input_transition ps"

if {$view_corner eq [lindex $::env(SMU_CORNERS_ALL) 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
