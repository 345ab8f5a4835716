# Port buffers beside their pins
# Global placement pulls a port's buffer towards its loads, so the port net
# itself can run far: in T11 input65 stood 142 um from drn_data[147] and its
# input read 454 ps of slew. Each port buffer is moved to its pin, out of any
# macro, before repair_design buffers the net that now runs on from it.
source $::env(SMU_COMMON_DIR)/util.tcl

set block [smu_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::smu_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::smu_macro_boxes [$inst getBBox] }
}

proc smu_outside_macros {x y margin} {
  foreach box $::smu_macro_boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
  }
  return [list $x $y]
}

set moved 0
set far 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { continue }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  if {[$inst isFixed]} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + 2 * $row_height, min([$core xMax] - 2 * $row_height, $x))}]
  set y [expr {max([$core yMin] + 2 * $row_height, min([$core yMax] - 2 * $row_height, $y))}]
  lassign [smu_outside_macros $x $y [expr {2 * $row_height}]] x y
  lassign [$inst getLocation] old_x old_y
  set far [expr {max($far, hypot($x - $old_x, $y - $old_y) / [smu_dbu])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "pre resize: %d port buffers moved to their pins, the farthest by %.1f um" $moved $far]
