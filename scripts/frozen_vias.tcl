# Sorts the V1 vias that sign-off's frozen check lists on M1 by the pin they
# land on, and says whether that pin had a V1 via in the base.
# Run: SMU_ROOT=. SMU_COMMON_DIR=flow/common FROZEN_VIAS=list.txt B_DB=b.odb
#      BASE_DB=base.odb openroad -exit scripts/frozen_vias.tcl
# FROZEN_VIAS holds one via a line: its net and x y in um, as the check
# prints them (scripts/frozen_vias.py writes it from report.json). Prints one
# row a via and a count of each class; fails on a via that lands on no pin.
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/eco/b_route.tcl
set ::eco_report [open /dev/null w]
read_db $::env(B_DB)
set base [eco_b_base_block $::env(BASE_DB)]
set dbu [smu_dbu]

# instances by 2 um squares
array set bucket {}
foreach inst [[smu_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  set box [$inst getBBox]
  for {set ix [expr {[$box xMin] / (2 * $dbu)}]} {$ix <= [$box xMax] / (2 * $dbu)} {incr ix} {
    for {set iy [expr {[$box yMin] / (2 * $dbu)}]} {$iy <= [$box yMax] / (2 * $dbu)} {incr iy} {
      lappend bucket($ix,$iy) $inst
    }
  }
}

proc pin_at {x y} {
  global bucket dbu
  set key "[expr {$x / (2 * $dbu)}],[expr {$y / (2 * $dbu)}]"
  if {![info exists bucket($key)]} { return "" }
  foreach inst $bucket($key) {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      foreach rect [eco_pin_m1 $iterm] {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} { return $iterm }
      }
    }
  }
  return ""
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match spare_*_flop $name]} { return "spare flop pin" }
  if {[string match TIE* $master]} { return "tie cell output" }
  if {[string match spare_* $name]} {
    return [expr {[$iterm isOutputSignal] ? "spare output" : "spare input"}]
  }
  return "functional cell pin"
}

set channel [open $::env(FROZEN_VIAS) r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set counts [dict create]
set lost 0
foreach line $lines {
  lassign $line net xu yu
  set x [expr {round($xu * $dbu)}]
  set y [expr {round($yu * $dbu)}]
  set iterm [pin_at $x $y]
  if {$iterm eq ""} {
    puts [format "frozen via: %-28s %8.3f %8.3f  on no pin" $net $xu $yu]
    incr lost
    continue
  }
  set class [pin_class $iterm]
  set landings [eco_b_base_landings $base $iterm]
  if {[llength $landings] == 0} {
    set had "no base V1 via"
  } else {
    set had [join [lmap point $landings { format "base V1 via at %.3f %.3f" [smu_um [lindex $point 1]] [smu_um [lindex $point 2]] }] ", "]
  }
  set kind [expr {[llength $landings] ? "had a base via" : "had none"}]
  dict incr counts "$class, $kind"
  puts [format "frozen via: %-28s %8.3f %8.3f  %s/%s  %s  %s" $net $xu $yu \
    [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $class $had]
}
foreach key [lsort [dict keys $counts]] {
  puts [format "frozen class: %-50s %4d" $key [dict get $counts $key]]
}
puts "frozen total: [llength $lines] vias, $lost on no pin"
if {$lost || [llength $lines] == 0} { exit 1 }
