# Clock leaves at the slew limit, at the typical corner
# Sign-off holds every register clock pin to 60 ps of slew at TT, a corner
# that the flow's repairs do not load. At 833 ps the engine's tree came out
# with a BUFx8 leaf at one corner of its 19 registers in lane 1, 40 by 24 um
# across, whose far pins read 63.2 ps at TT; the wire sets most of it (the
# SLVT flavor read 61.3 ps, a BUFx16f 56.3 ps). The driver of every leaf
# whose clock pins read more than leaf_slew_limit here becomes a BUFx12 in
# SLVT (57.7 ps on that leaf). A leaf still over the limit with that driver
# is split in two along its longer side, where the wider of the two parts is
# narrowest: the part farther from the driver gets a BUFx12 SLVT of its own
# on the same input net, and each driver goes to the middle of its part (a
# leaf of one register gets its driver moved beside it). The changed drivers are the only cells that
# move in legalisation, and the leaves' nets are routed again with every
# other net held, as in the top's fix stage. A database with no such leaf is
# left as it is, and the step writes nothing.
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

# Worst register clock pin of each leaf over the limit, by driver
proc leaf_slews {} {
  set worst [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::leaf_slew_limit} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set name [[$iterm getInst] getName]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
    }
  }
  return $worst
}

set leaves [lsort [dict keys [leaf_slews]]]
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
  if {![string match BUF* $master]} { continue }
  # the wider cell is the one to move
  dict unset masters $name
  if {$master eq $leaf_master} { continue }
  replace_cell [get_cells [string map {\\ ""} $name]] $leaf_master
  eco_note "eco: leaf driver $name from $master to $leaf_master"
}

# Split of a leaf across its longer side
# A leaf under a driver that is not a buffer (a clock gate) keeps it, and its
# far half gets a buffer on the leaf's own net instead.
proc leaf_split {name serial} {
  set block [smu_block]
  set driver [$block findInst $name]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
  }
  set below [expr {![string match BUF* [[$driver getMaster] getName]]}]
  if {$below} {
    set input $output
  } else {
    set input [[$driver findITerm A] getNet]
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set master [[ord::get_db] findMaster $::leaf_master]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]

  # a lone sink takes its buffer beside it
  if {[llength $sinks] == 1} {
    if {$below} { smu_fail "leaf slew: the lone sink of $name hangs on a [[$driver getMaster] getName]" }
    lassign [lindex $sinks 0] iterm x y
    $driver setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    eco_note [format "eco: driver %s of a lone sink moved beside it, to %.2f %.2f" $name [smu_um $x] [smu_um $y]]
    return
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  # the cut whose wider part is narrowest, which keeps a far outlier apart
  # from the rest
  set sorted [lsort -integer -index $axis $sinks]
  set coords [lmap sink $sorted { lindex $sink $axis }]
  set count [llength $coords]
  set cut 1
  set best_span ""
  for {set index 1} {$index < $count} {incr index} {
    set span [expr {max([lindex $coords [expr {$index - 1}]] - [lindex $coords 0], \
      [lindex $coords end] - [lindex $coords $index])}]
    if {$best_span eq "" || $span < $best_span} {
      set best_span $span
      set cut $index
    }
  }
  set centres {}
  set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  foreach group $groups {
    set count [llength $group]
    lappend centres [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / $count)}] \
                          [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / $count)}]]
  }
  lassign [$driver getLocation] dx dy
  set distances [lmap centre $centres { expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)} }]
  set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
  set near [expr {1 - $far}]

  lassign [lindex $centres $far] fx fy
  set buffer [smu_new_inst $::leaf_master leaf_split_$serial [smu_um [expr {$fx - $half_width}]] \
    [smu_um [expr {$fy - $half_height}]]]
  set net [smu_new_net leaf_split_net_$serial]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach sink [lindex $groups $far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {!$below} {
    lassign [lindex $centres $near] nx ny
    $driver setLocation [expr {$nx - $half_width}] [expr {$ny - $half_height}]
  }
  eco_note [format "eco: leaf of %s split, %d sinks stay, %d go to leaf_split_%d at %.2f %.2f%s" $name \
    [llength [lindex $groups $near]] [llength [lindex $groups $far]] $serial [smu_um $fx] [smu_um $fy] \
    [expr {$below ? ", behind the leaf's own net" : ""}]]
}

# The leaf's parasitics from the start database stand for the same wire with
# the new driver.
set split 0
foreach name [lsort [dict keys [leaf_slews]]] {
  if {$name ni $leaves} { continue }
  leaf_split $name $split
  incr split
}
eco_note "eco: $split leaves still over $leaf_slew_limit ps with a $leaf_master driver split"
fix_legalise $masters
set after [worst_clock_slew]
eco_note [format "eco: worst register clock pin %.1f ps at TT on the start's parasitics, none on new nets" $after]

set ::eco_touched [fix_changed_nets $before]
eco_route $stem
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $eco_report
close [open $done_flag w]
