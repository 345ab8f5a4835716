# Clock leaves at the slew limit, at the typical corner
# Sign-off holds every register clock pin to 60 ps of slew at TT, a corner
# that the flow's repairs do not load. At 833 ps the engine's tree came out
# with a BUFx8 leaf at one corner of its 19 registers in lane 1, 40 by 24 um
# across, whose far pins read 63.2 ps at TT; the wire sets most of it (the
# SLVT flavor read 61.3 ps, a BUFx16f 56.3 ps). The driver of every leaf
# whose clock pins read more than leaf_slew_limit here becomes a BUFx12 in
# SLVT (57.7 ps on that leaf), the only moved cell in legalisation, and the
# leaf's two nets are routed again with every other net held, as in the top's
# fix stage. A database with no such leaf is left as it is, and the step
# writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/flow/smu_top/fix_common.tcl
if {$::env(CORNERS) ne "typ"} { smu_fail "leaf slew: run with CORNERS=typ, not $::env(CORNERS)" }
set start $::env(SMU_LEAF_START)
set ::env(SMU_FIX_START) $start
load_design $start.odb $start.sdc
fix_parasitics
report_worst_slack -max

set leaf_slew_limit 57.0
set leaf_master BUFx12_ASAP7_75t_SL
set done_flag $::env(RESULTS_DIR)/leaf_slew_fixed
file delete $done_flag

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Leaf drivers over the limit
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $leaf_slew_limit} { continue }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend leaves [[$iterm getInst] getName] }
  }
}
# A driver that is already the strongest one was changed by an earlier run
# of the step, whose start database keeps its old parasitics.
set strong {}
foreach name [lsort -unique $leaves] {
  if {[[[[smu_block] findInst $name] getMaster] getName] eq $leaf_master} { lappend strong $name }
}
set leaves [lsort -unique $leaves]
if {[llength $strong]} {
  puts "leaf slew: [llength $strong] leaf drivers already $leaf_master, left as they are: [join $strong { }]"
  set weak {}
  foreach name $leaves {
    if {$name ni $strong} { lappend weak $name }
  }
  set leaves $weak
}
puts [format "leaf slew: worst register clock pin %.1f ps at TT, %d leaf drivers over %.1f ps" \
  [worst_clock_slew] [llength $leaves] $leaf_slew_limit]
if {[llength $leaves] == 0} { exit }

set stem $::env(REPORTS_DIR)/eco_leaf_slew
set eco_report [open $stem.txt w]
set eco_is_routed 1
set ::eco_used {}
set ::eco_moved {}
set ::eco_route_iterations 30
set before [fix_signatures]
set masters [fix_masters]
remove_fillers
global_route -start_incremental

set block [smu_block]
foreach name $leaves {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} { smu_fail "leaf slew: leaf driver $name is a $master" }
  replace_cell [get_cells [string map {\\ ""} $name]] $leaf_master
  # the wider cell is the one to move
  dict unset masters $name
  eco_note "eco: leaf driver $name from $master to $leaf_master"
}
fix_legalise $masters
set after [worst_clock_slew]
eco_note [format "eco: worst register clock pin %.1f ps at TT on the placement's parasitics of the changed nets" $after]

set ::eco_touched [fix_changed_nets $before]
eco_route $stem
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $eco_report
close [open $done_flag w]
