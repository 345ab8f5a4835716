# Route guides of the B stepping's long nets on the thick upper layers
#
# The global router lays a spare's long run where the held wiring leaves
# room, which at the top has been M2 and M3 (46 and 36 ohm/um in the
# platform's figures) as often as M5. On B-T16 the NaN flag's runs of about
# 100 um from one engine's pin to the next took 15 ps of wire delay on M5
# and 29 to 46 ps on M2 and M3, and the slew at the end of each run slowed
# the next spare as well. This file moves every straight stretch of such a
# net's guides that is longer than ::eco_b_lift_um to M7 (vertical, 12.5
# ohm/um) or M6 (horizontal, 11.9 ohm/um) and stacks via guides at both ends
# of the stretch, from its old layer up to the new one, so that the
# detailed router, which follows the guides stored with each net, climbs
# there and back. Pins and short stretches keep the global router's guides.
#
# The guides are changed right after the incremental global route of
# eco_route (eco/spare_eco.tcl). That file is an input of the base's land
# and fix stages and stays as it is, so the change hooks in here, around
# the global_route command, for the B top's script alone. The passes after
# the first route (eco/b_pass.tcl) route again on the guides stored in the
# database, so a net routed again keeps its upper layers.

set ::eco_b_lift_um 20.0
set ::eco_b_lift_layers {vertical M7 horizontal M6}

proc eco_b_lift_guides {nets} {
  set tech [ord::get_db_tech]
  set dbu [[smu_block] getDbUnitsPerMicron]
  set min [expr {round($::eco_b_lift_um * $dbu)}]
  set lifted 0
  foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      smu_fail "eco: [$net getName] has no route guides to lift"
    }
    set runs {}
    foreach guide $guides {
      set layer [$guide getLayer]
      # a via guide joins two layers; a stretch lies on one
      if {[[$guide getViaLayer] getName] ne [$layer getName]} { continue }
      set box [$guide getBox]
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      set width [expr {$x2 - $x1}]
      set height [expr {$y2 - $y1}]
      if {$height >= $min && $height > $width} {
        set to [$tech findLayer [dict get $::eco_b_lift_layers vertical]]
        set ends [list [list $x1 $y1 $x2 [expr {$y1 + $width}]] [list $x1 [expr {$y2 - $width}] $x2 $y2]]
      } elseif {$width >= $min && $width > $height} {
        set to [$tech findLayer [dict get $::eco_b_lift_layers horizontal]]
        set ends [list [list $x1 $y1 [expr {$x1 + $height}] $y2] [list [expr {$x2 - $height}] $y1 $x2 $y2]]
      } else {
        continue
      }
      if {[$to getRoutingLevel] <= [$layer getRoutingLevel]} { continue }
      lappend runs [list $guide $layer $to [list $x1 $y1 $x2 $y2] $ends]
    }
    foreach run $runs {
      lassign $run guide layer to box ends
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $to $to [eco_b_rect $box] 0
      foreach end $ends {
        for {set level [$layer getRoutingLevel]} {$level < [$to getRoutingLevel]} {incr level} {
          odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
            [eco_b_rect $end] 0
        }
      }
      incr lifted
      eco_note [format "eco: %s, %.1f um of guide moved from %s to %s" [$net getName] \
        [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) / double($dbu)}] \
        [$layer getName] [$to getName]]
    }
  }
  eco_note "eco: $lifted stretches of guide moved to the upper layers on [llength $nets] nets"
}

proc eco_b_rect {box} {
  set rect [odb::Rect]
  $rect init {*}$box
  return $rect
}

# The nets are named before eco_route runs, in ::eco_b_lift_nets; the
# incremental route's end is the only call that routes them.
set ::eco_b_lift_nets {}
rename ::global_route ::eco_b_global_route
proc ::global_route {args} {
  ::eco_b_global_route {*}$args
  if {"-end_incremental" in $args && [llength $::eco_b_lift_nets]} {
    eco_b_lift_guides $::eco_b_lift_nets
  }
}
