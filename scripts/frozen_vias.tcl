# Sorts the V1 vias that differ between a base and a respin database by the
# pin they land on, and says whether that pin had a V1 via in the base.
# Sign-off's frozen check counts such vias on M1 but prints only the first
# five, so the vias are found here by comparing the two databases' wires.
# Run: SMU_ROOT=. SMU_COMMON_DIR=flow/common B_DB=b.odb BASE_DB=base.odb
#      openroad -exit scripts/frozen_vias.tcl
# Prints one row a via and a count of each class; fails on a via that lands
# on no pin.
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/eco/b_route.tcl
set ::eco_report [open /dev/null w]
read_db $::env(B_DB)
set base [eco_b_base_block $::env(BASE_DB)]
set dbu [smu_dbu]

# instances by 2 um squares
array set bucket {}
foreach inst [[smu_block] getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} { continue }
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

# V1 vias of every net, as {x y via} keys
proc all_v1 {block} {
  set found [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    foreach via [eco_v1_vias $wire] {
      lassign $via x y pad def
      dict set found [list $x $y [$def getName]] [$net getName]
    }
  }
  return $found
}
set old [all_v1 $base]
set new [all_v1 [smu_block]]
set lines {}
dict for {key net} $new {
  if {![dict exists $old $key]} { lappend lines [list new $net {*}$key] }
}
dict for {key net} $old {
  if {![dict exists $new $key]} { lappend lines [list gone $net {*}$key] }
}
set counts [dict create]
set lost 0
foreach line [lsort -index 1 $lines] {
  lassign $line change net x y def
  set xu [smu_um $x]
  set yu [smu_um $y]
  # a via gone is looked up on the base's pins, which stand where they stood
  set iterm [pin_at $x $y]
  if {$iterm eq ""} {
    puts [format "frozen via: %-5s %-28s %8.3f %8.3f %s  on no pin" $change $net $xu $yu $def]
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
  dict incr counts "$change, $class, $kind"
  puts [format "frozen via: %-5s %-28s %8.3f %8.3f %s  %s/%s  %s  %s" $change $net $xu $yu $def \
    [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $class $had]
}
foreach key [lsort [dict keys $counts]] {
  puts [format "frozen class: %-50s %4d" $key [dict get $counts $key]]
}
puts "frozen total: [llength $lines] vias differ, $lost on no pin"
if {$lost} { exit 1 }
