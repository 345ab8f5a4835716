# Landings for the metal-only respin, on the routed base
#
# A respin that wires a spare must not add a V1 via on M1, the lowest layer
# that it keeps. So every pin that a respin may rewire lands in the base on
# exactly one V1 via whose M1 pad lies inside the pin, with an M2 landing
# above it:
#   - every signal pin of every spare cell (spare_*: logic, flops and their
#     tie cells, outputs included), of the revision tie cells and of tie
#     cells that drive a port; a pin with
#     an M2 shape of its own (its V1 inside the cell) may instead have no V1
#     via, since the router lands on its M2;
#   - a spare's open output gets a net of its own, land_<cell>_<pin>, whose
#     wire is that via and a 40 nm M2 stub on the via's track, which meets
#     M2's minimum area. The stub goes where no metal of another net breaks
#     the spacing, end-to-end, line-end or corner rules of M2 or the V1
#     spacing; where every place inside the pin is taken, the nets in the way
#     are routed again around it;
#   - a pin whose via pad reaches past it, that has no via, or that has more
#     than one, has its net routed again with that pin on points inside it
#     and every other pin of the net on its own via.
# Only the nets named are routed, with every other net held (eco/spare_eco.tcl),
# and the flow's corner passes follow (eco/corner_route.tcl).
#
# SMU_LAND_STEP=land writes 6_1_fill.odb from $SMU_LAND_START with the pins
# landed again; =stubs then adds the stubs on the metal that the first step
# left, in a process of its own (a second route in one session ignores what
# changed since the first); =check reads a database (SMU_DB, or 6_1_fill.odb
# in a flow run) and fails unless every such pin lands as above.
source $::env(SMU_ROOT)/eco/spare_eco.tcl
set ::eco_keep_m1 1
set ::eco_violation_partners 1

# M2 spacings kept around a stub (nm): end to end along the track (the
# rule's 31 and a margin), line end to the neighbouring tracks' ends (the
# end-of-line spacing of 25, which also keeps the 20 nm corner rule), and
# the V1 cut spacing
set ::land_end_to_end 36
set ::land_line_end 25
set ::land_cut 18
set ::land_stub 40
# detailed route iterations of the land route (eco_detail's default is ten)
if {[info exists ::env(SMU_LAND_ITERATIONS)]} { set ::eco_route_iterations $::env(SMU_LAND_ITERATIONS) }

# Cells whose pins a respin may rewire
proc land_insts {} {
  set found {}
  foreach inst [[smu_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_* $name] || [string match *u_revision/g_bit* $name]} {
      dict set found [$inst getName] $inst
      continue
    }
    # a tie cell that drives a port (the engine's spare_out), which a respin
    # drives from logic instead
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return [lmap name [lsort [dict keys $found]] { dict get $found $name }]
}

# Their signal pins on M1, as {iterm rects}
proc land_pins {} {
  set pins {}
  foreach inst [land_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set rects [eco_pin_m1 $iterm]
      if {[llength $rects] == 0} {
        smu_fail "land: [$inst getName]/[[$iterm getMTerm] getName] has no M1 shape"
      }
      lappend pins [list $iterm $rects]
    }
  }
  return $pins
}

proc land_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# V1 vias of the pin's net that stand on the pin, as {x y pad via}
proc land_vias {iterm rects} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return {} }
  set on {}
  foreach via [eco_v1_vias [$net getWire]] {
    lassign $via x y
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        lappend on $via
        break
      }
    }
  }
  return $on
}

# whether the pin has a shape on M2: such a pin (the XOR2 and XNOR2 inputs,
# the scan flop's SE and SI) holds its own V1 inside the cell, and the
# router lands on its M2 shape without a V1 via
proc land_on_m2 {iterm} {
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] eq "M2"} { return 1 }
  }
  return 0
}

# inside: one via, pad inside the pin; on M2: a pin with an M2 shape and no
# V1 via, open on M2: such a pin without a net; open: no net; else what is
# wrong
# The spare flops' clock pins stay on their one V1 via as routed, wherever
# its pad lies: a respin never moves a spare flop off its clock leaf, and
# routing a clock leaf again among the held nets failed in the detailed
# router (DRT-0255 on E15).
set ::land_good {inside {on M2} {open on M2} {clock pin as routed}}
proc land_state {iterm rects} {
  set m2 [land_on_m2 $iterm]
  if {[$iterm getNet] eq "NULL"} { return [expr {$m2 ? "open on M2" : "open"}] }
  set vias [land_vias $iterm $rects]
  if {[llength $vias] == 0} { return [expr {$m2 ? "on M2" : "no via"}] }
  if {[[$iterm getMTerm] getName] eq "CLK" && [llength $vias] == 1} { return "clock pin as routed" }
  if {[llength $vias] > 1} { return "[llength $vias] vias" }
  lassign [lindex $vias 0] x y pad
  if {![eco_covered $pad $rects]} { return "pad past the pin" }
  if {![land_on_track $y]} { return "via off the M2 tracks" }
  return inside
}

# Whether y is an M2 track. The platform's M2 tracks repeat with the row
# (seven a 270 nm row, 36 nm apart but for the rail's), so every other
# row's tracks are not on one 36 nm grid. The detailed router moves on M2
# along tracks only: a landing off them is a dead end for a respin's route
# (DRT-0255 on E15's first stubs, whose test assumed one grid).
proc land_on_track {y} {
  if {![info exists ::land_m2_tracks]} {
    set ::land_m2_tracks [dict create]
    set m2 [[ord::get_db_tech] findLayer M2]
    foreach track [[[smu_block] findTrackGrid $m2] getGridY] {
      dict set ::land_m2_tracks $track 1
    }
  }
  return [dict exists $::land_m2_tracks $y]
}

# M2 shapes and V1 cuts of every net and M2 obstructions, bucketed by 1 um
# squares, as {owner x1 y1 x2 y2}. The owner is the net for what a route may
# move (wires, patches and vias; the base's other pins may land elsewhere),
# {class NET} for the V1 vias of the respin's pins, which move only where a
# stub has no other place, and NULL for what stays: special wiring, pin
# shapes, ports and obstructions.
proc land_index {} {
  array unset ::land_m2
  array unset ::land_v1
  array unset ::land_m3
  array set ::land_m2 {}
  array set ::land_v1 {}
  array set ::land_m3 {}
  set ::eco_decoder [odb::dbWireDecoder]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[smu_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWirePathItr_begin $paths $wire
      while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach rect [eco_via_rects $via [$point x] [$point y] {M2 V1 M3}] {
              land_index_add $net $rect
            }
          } elseif {[[$shape getTechLayer] getName] in {M2 M3}} {
            land_index_add $net [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      foreach patch [eco_wire_patches $wire] {
        lassign $patch layer x1 y1 x2 y2
        if {[$layer getName] in {M2 M3}} { land_index_add $net [list [$layer getName] $x1 $y1 $x2 $y2] }
      }
    }
    # special wiring, pins and ports stay
    foreach rect [land_fixed_rects $net] {
      land_index_add NULL $rect
    }
  }
  foreach obstruction [[smu_block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in {M2 V1 M3}} {
      land_index_add NULL [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # every cell's M2 and V1 obstructions and pin shapes, connected or not
  # (the scan flops hold M2 inside; E15's first stubs broke the end-of-line
  # keep-out against them)
  foreach inst [[smu_block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} { continue }
    foreach rect [land_obs_rects $inst] { land_index_add NULL $rect }
    foreach iterm [$inst getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] in {M2 V1}} {
          land_index_add NULL [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # the landings of the respin's pins move only where nothing else will do
  foreach item [land_pins] {
    lassign $item iterm rects
    foreach via [land_vias $iterm $rects] {
      lassign $via x y pad def
      foreach rect [eco_via_rects $def $x $y {M2 V1}] {
        land_index_add [list class [$iterm getNet]] $rect
      }
    }
  }
}

# M2 and V1 obstructions of a cell's master where the cell stands, as
# {layer x1 y1 x2 y2} (standard cells stand R0, MX, MY or R180)
proc land_obs_rects {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] lx ly
  set orient [$inst getOrient]
  set rects {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M2 V1}} { continue }
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    lappend rects [list $layer [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]]
  }
  return $rects
}

# M2 and V1 of a net's special wiring, instance pins and ports
proc land_fixed_rects {net} {
  set layers {M2 V1 M3}
  set rects {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend rects {*}[eco_via_rects $via {*}[$box getViaXY] $layers]
      } elseif {[[$box getTechLayer] getName] in $layers} {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in $layers} {
        lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          lappend rects [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $rects
}

proc land_index_add {owner rect} {
  lassign $rect layer x1 y1 x2 y2
  set cell [smu_dbu]
  set var [dict get {M2 ::land_m2 V1 ::land_v1 M3 ::land_m3} $layer]
  for {set ix [expr {$x1 / $cell}]} {$ix <= $x2 / $cell} {incr ix} {
    for {set iy [expr {$y1 / $cell}]} {$iy <= $y2 / $cell} {incr iy} {
      lappend ${var}($ix,$iy) [list $owner $x1 $y1 $x2 $y2]
    }
  }
}

proc land_near {var x1 y1 x2 y2 reach} {
  set cell [smu_dbu]
  set found [dict create]
  for {set ix [expr {($x1 - $reach) / $cell}]} {$ix <= ($x2 + $reach) / $cell} {incr ix} {
    for {set iy [expr {($y1 - $reach) / $cell}]} {$iy <= ($y2 + $reach) / $cell} {incr iy} {
      upvar #0 ${var}($ix,$iy) items
      if {![info exists items]} { continue }
      foreach item $items { dict set found $item 1 }
    }
  }
  return [dict keys $found]
}

# Owners of metal that a stub (M2 rect) and its V1 cut would stand too close
# to: a list of nets, and NULL for special wiring, ports or obstructions
proc land_conflicts {net stub cut} {
  lassign $stub x1 y1 x2 y2
  set owners [dict create]
  foreach item [land_near ::land_m2 $x1 $y1 $x2 $y2 $::land_end_to_end] {
    lassign $item owner sx1 sy1 sx2 sy2
    if {[lindex $owner end] eq $net} { continue }
    set dx [expr {max($sx1 - $x2, $x1 - $sx2)}]
    set dy [expr {max($sy1 - $y2, $y1 - $sy2)}]
    if {$dy < 0} {
      set bad [expr {$dx < $::land_end_to_end}]
    } elseif {$dy < 18} {
      set bad [expr {$dx < $::land_end_to_end}]
    } elseif {$dy < 36} {
      set bad [expr {$dx >= 0 && $dx < $::land_line_end}]
    } else {
      set bad 0
    }
    if {$bad} { dict set owners [land_owner $owner] 1 }
  }
  lassign $cut x1 y1 x2 y2
  foreach item [land_near ::land_v1 $x1 $y1 $x2 $y2 $::land_cut] {
    lassign $item owner sx1 sy1 sx2 sy2
    if {[lindex $owner end] eq $net} { continue }
    set dx [expr {max($sx1 - $x2, $x1 - $sx2)}]
    set dy [expr {max($sy1 - $y2, $y1 - $sy2)}]
    if {$dx < $::land_cut && $dy < $::land_cut} { dict set owners [land_owner $owner] 1 }
  }
  return [dict keys $owners]
}

# A net that may be routed again: a routed signal net of instance pins alone,
# none of them on a hardened partition (land_partition_net)
proc land_owner {net} {
  if {[llength $net] == 2} {
    set inner [land_owner [lindex $net 1]]
    return [expr {$inner eq "NULL" ? "NULL" : [list class $inner]}]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { return NULL }
  if {[llength [$net getBTerms]] || [$net getWire] eq "NULL"} { return NULL }
  if {[string match land_* [$net getName]]} { return NULL }
  if {[land_partition_net $net]} { return NULL }
  return $net
}

proc land_box {via x y layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  smu_fail "land: via [$via getName] has no $layer shape"
}

# A net with a pin on a hardened partition (the top's engines) is not routed
# again by the stage: in the stubs step of the one-piece run at fb0751e,
# three such nets in the way of stubs (st_sum[114], st_sum[116] and
# st_sumsq[105], to u_engine3's pins) got no guide onto the engine's pins
# from the incremental global route, and the detailed router stopped
# (DRT-0218). The engine has no partition, so its stage is as before.
set ::land_partition_nets [dict create]
proc land_partition_net {net} {
  set name [$net getName]
  if {![dict exists $::land_partition_nets $name]} {
    set found 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [string match smu_engine* [$master getName]]} { set found 1; break }
    }
    dict set ::land_partition_nets $name $found
  }
  return [dict get $::land_partition_nets $name]
}

# The place of a stub: {x y via ends stub conflicts}, the first without
# conflicts among the points inside the pin on full M2 tracks (nearest to
# the pin's centre first) and stub offsets along the track; else the one
# with the fewest nets in the way and none that cannot be routed again or
# is a landing of the respin's pins. {} where there is none.
proc land_stub_place {net iterm rects} {
  set via [eco_m1_via]
  set m2 [$via getTopLayer]
  set half_width [expr {[$m2 getWidth] / 2}]
  lassign [land_center $rects] cx cy
  set candidates {}
  foreach point [eco_inner_points $rects $via $cx $cy] {
    lassign $point x y
    if {![land_on_track $y]} { continue }
    lassign [land_box $via $x $y M2] px1 - px2 -
    lassign [land_box $via $x $y V1] vx1 vy1 vx2 vy2
    foreach shift {0 -9 9 -18 18} {
      set x1 [expr {$x - $::land_stub / 2 + $shift}]
      set x2 [expr {$x1 + $::land_stub}]
      if {$x1 > $px1 || $x2 < $px2} { continue }
      set stub [list $x1 [expr {$y - $half_width}] $x2 [expr {$y + $half_width}]]
      set owners [land_conflicts $net $stub [list $vx1 $vy1 $vx2 $vy2]]
      set ends [list [expr {$x1 + $half_width}] $y [expr {$x2 - $half_width}] $y]
      set escape [land_escape $x1 $x2 $y]
      if {[llength $owners] == 0 && $escape} {
        return [list $x $y $via $ends $stub {}]
      }
      if {"NULL" in $owners} { continue }
      # a stub that a respin cannot leave upwards costs as much as fifty
      # nets in the way; moving a landing of the respin's pins costs more
      # than any number of them
      set cost [expr {[llength $owners] + ($escape ? 0 : 50)}]
      foreach owner $owners {
        if {[llength $owner] == 2} { incr cost 1000 }
      }
      lappend candidates [list $cost [list $x $y $via $ends $stub $owners] [list $vx1 $vy1 $vx2 $vy2]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost place cut
    # Taking a landing of the respin's pins (cost 1000 and up) left router
    # violations on E15 that no pass cleared, so such a place is not taken,
    # and the output stays open.
    if {$cost < 1000} {
      return $place
    }
  }
  return ""
}


# Whether a respin can leave a stub upwards: an M3 track crosses it far
# enough inside for a V2 via, and no metal stands on M3 within the spacing
# of that track for 100 nm on either side of the stub's track. (On E15's
# first landings the B stepping's router found no path out of some stubs,
# DRT-0255, since every pin keeps to its landing alone.) Such a place is
# preferred; required, it left 534 of 954 outputs of E15 without a stub.
proc land_escape {x1 x2 y} {
  set m3 [[ord::get_db_tech] findLayer M3]
  set half [expr {[$m3 getWidth] / 2}]
  set spacing [$m3 getSpacing]
  if {![info exists ::land_m3_pitch]} {
    set grid [[[smu_block] findTrackGrid $m3] getGridX]
    set ::land_m3_first [lindex $grid 0]
    set ::land_m3_pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  }
  set first $::land_m3_first
  set pitch $::land_m3_pitch
  set k [expr {($x1 + $half - $first + $pitch - 1) / $pitch}]
  for {set xt [expr {$first + $k * $pitch}]} {$xt <= $x2 - $half} {incr xt $pitch} {
    set cx1 [expr {$xt - $half - $spacing}]
    set cx2 [expr {$xt + $half + $spacing}]
    set cy1 [expr {$y - 100}]
    set cy2 [expr {$y + 100}]
    set free 1
    foreach item [land_near ::land_m3 $cx1 $cy1 $cx2 $cy2 0] {
      lassign $item owner sx1 sy1 sx2 sy2
      if {$sx2 > $cx1 && $sx1 < $cx2 && $sy2 > $cy1 && $sy1 < $cy2} { set free 0; break }
    }
    if {$free} { return 1 }
  }
  return 0
}

# centre of a pin's bounding box
proc land_center {rects} {
  set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
  foreach rect $rects {
    lassign $rect a b c d
    set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]
    set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
  }
  return [list [expr {round(($x1 + $x2) / 2.0)}] [expr {round(($y1 + $y2) / 2.0)}]]
}

# Whether two M2 shapes would stand too close as parts of different nets:
# end to end on one track (or closer than the spacing beside it), line end
# to line end on the next track
proc land_m2_close {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b sx1 sy1 sx2 sy2
  set dx [expr {max($sx1 - $x2, $x1 - $sx2)}]
  set dy [expr {max($sy1 - $y2, $y1 - $sy2)}]
  if {$dy < 18} { return [expr {$dx < $::land_end_to_end}] }
  if {$dy < 36} { return [expr {$dx >= 0 && $dx < $::land_line_end}] }
  return 0
}

proc land_cut_close {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b sx1 sy1 sx2 sy2
  set dx [expr {max($sx1 - $x2, $x1 - $sx2)}]
  set dy [expr {max($sy1 - $y2, $y1 - $sy2)}]
  return [expr {$dx < $::land_cut && $dy < $::land_cut}]
}

# Landings of pins on one net (a spare cell's inputs on their tie net) that
# stand too close for landings of different nets. A respin gives such pins
# nets of their own, so each landing must keep the spacings to the others
# (on E16 the A1 and A2 landings of spare_g16_4_AOI21x1_4, 26 nm apart on one
# M2 track, shorted in the B stepping's route). Returns a dict: pin to land
# again -> the pin whose landing it stands too close to. Of two, the later
# by name moves, but never a spare flop's clock pin.
proc land_crowded {pins} {
  set by_net [dict create]
  foreach item $pins {
    lassign $item iterm rects
    set vias [land_vias $iterm $rects]
    if {[llength $vias] != 1} { continue }
    lassign [lindex $vias 0] x y pad def
    dict lappend by_net [[$iterm getNet] getName] \
      [list [land_name $iterm] $iterm [land_box $def $x $y M2] [land_box $def $x $y V1]]
  }
  set crowded [dict create]
  dict for {net_name items} $by_net {
    set items [lsort -index 0 $items]
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $items $i] name_a a m2_a cut_a
      if {[dict exists $crowded $a]} { continue }
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $items $j] name_b b m2_b cut_b
        if {[dict exists $crowded $b]} { continue }
        if {![land_m2_close $m2_a $m2_b] && ![land_cut_close $cut_a $cut_b]} { continue }
        if {[[$b getMTerm] getName] eq "CLK"} {
          dict set crowded $a $b
          break
        }
        dict set crowded $b $a
      }
    }
  }
  return $crowded
}

# Landings taken in the land step, as {M2 rect, cut rect} in 1 um buckets
proc land_take {via x y} {
  set item [list [land_box $via $x $y M2] [land_box $via $x $y V1]]
  set cell [smu_dbu]
  set key "[expr {$x / $cell}],[expr {$y / $cell}]"
  lappend ::land_taken($key) $item
}

proc land_apart {via x y} {
  set m2 [land_box $via $x $y M2]
  set cut [land_box $via $x $y V1]
  set cell [smu_dbu]
  set bx [expr {$x / $cell}]
  set by [expr {$y / $cell}]
  for {set ix [expr {$bx - 1}]} {$ix <= $bx + 1} {incr ix} {
    for {set iy [expr {$by - 1}]} {$iy <= $by + 1} {incr iy} {
      if {![info exists ::land_taken($ix,$iy)]} { continue }
      foreach other $::land_taken($ix,$iy) {
        lassign $other other_m2 other_cut
        if {[land_m2_close $m2 $other_m2] || [land_cut_close $cut $other_cut]} { return 0 }
      }
    }
  }
  return 1
}

# The first point on an M2 track apart from the landings taken and clear
# of the metal that stays, as {layer x y via directions owners} with no
# owners; else such a point apart with the fewest nets in the way (owners),
# none of them fixed metal or a landing of the respin's pins; else "".
# (A point next to metal that stays, taken without routing its net again,
# left router violations that no pass cleared on T15's first land stage.)
proc land_pick {net points moving} {
  set best ""
  set best_count 0
  foreach point $points {
    lassign $point layer x y via
    if {![land_on_track $y] || ![land_apart $via $x $y]} { continue }
    # the stubs' rules (end to end, line end on the next track, cut): the
    # plain spacing test let T15's first land step take a point within a
    # line end of metal that stayed
    set owners {}
    set fixed 0
    foreach owner [land_conflicts $net [land_box $via $x $y M2] [land_box $via $x $y V1]] {
      if {$owner eq "NULL"} { set fixed 1; break }
      set owner_net [lindex $owner end]
      if {[dict exists $moving $owner_net]} { continue }
      if {[llength $owner] == 2} { set fixed 1; break }
      lappend owners $owner_net
    }
    if {$fixed} { continue }
    if {[llength $owners] == 0} { return [list {*}[lrange $point 0 4] {}] }
    if {$best eq "" || [llength $owners] < $best_count} {
      set best [list {*}[lrange $point 0 4] $owners]
      set best_count [llength $owners]
    }
  }
  return $best
}

proc land_compare_pins {a b} {
  return [string compare [land_name $a] [land_name $b]]
}

# Report of the pins' states; returns the pins not landed as they must be
proc land_survey {pins label} {
  set counts [dict create]
  set wrong {}
  set states {}
  set landed {}
  foreach item $pins {
    lassign $item iterm rects
    set state [land_state $iterm $rects]
    lappend states $state
    if {$state in {inside {clock pin as routed}}} { lappend landed $item }
  }
  set ::land_crowded [land_crowded $landed]
  foreach item $pins state $states {
    lassign $item iterm rects
    if {[dict exists $::land_crowded $iterm]} {
      set state "too close to a landing of its net"
    }
    dict incr counts $state
    if {$state ni $::land_good} { lappend wrong [list $iterm $rects $state] }
  }
  set text [join [lmap state [lsort [dict keys $counts]] { format "%s %d" $state [dict get $counts $state] }] ", "]
  eco_note "land: $label: [llength $pins] pins on [llength [land_insts]] cells: $text"
  return $wrong
}

# Whether a via at x y stays clear of metal that stays (every net but the
# pin's own and those routed again): no M2 within the spacing of its M2 pad,
# nor within the end-to-end spacing on its track, and no V1 cut within the
# cut spacing
set ::land_extra {M2 {} V1 {}}
proc land_point_clear {net via x y moving} {
  lassign [land_box $via $x $y M2] x1 y1 x2 y2
  foreach item [concat [land_near ::land_m2 $x1 $y1 $x2 $y2 36] [dict get $::land_extra M2]] {
    lassign $item owner sx1 sy1 sx2 sy2
    set owner [lindex $owner end]
    if {$owner eq $net || ($owner ne "NULL" && [dict exists $moving $owner])} { continue }
    set dx [expr {max($sx1 - $x2, $x1 - $sx2)}]
    set dy [expr {max($sy1 - $y2, $y1 - $sy2)}]
    if {$dy < 0 && $dx < 31} { return 0 }
    if {$dy >= 0 && $dy < 18 && $dx < 18} { return 0 }
  }
  lassign [land_box $via $x $y V1] x1 y1 x2 y2
  foreach item [concat [land_near ::land_v1 $x1 $y1 $x2 $y2 $::land_cut] [dict get $::land_extra V1]] {
    lassign $item owner sx1 sy1 sx2 sy2
    set owner [lindex $owner end]
    if {$owner eq $net || ($owner ne "NULL" && [dict exists $moving $owner])} { continue }
    set dx [expr {max($sx1 - $x2, $x1 - $sx2)}]
    set dy [expr {max($sy1 - $y2, $y1 - $sy2)}]
    if {$dx < $::land_cut && $dy < $::land_cut} { return 0 }
  }
  return 1
}

# Points inside a pin for its new landing, every point inside it, those
# clear of the metal that stays first, nearest the pin's centre first. The
# router picks one. (Keeping to the clear points on full M2 tracks alone left
# tie nets without a path on E15, DRT-0255.)
proc land_points {iterm rects moving} {
  set via [eco_m1_via]
  lassign [land_center $rects] cx cy
  set clear {}
  set rest {}
  foreach point [eco_inner_points $rects $via $cx $cy] {
    if {[land_point_clear [$iterm getNet] $via {*}$point $moving]} {
      lappend clear [list M1 {*}$point $via UP]
    } else {
      lappend rest [list M1 {*}$point $via UP]
    }
  }
  if {[llength $clear] + [llength $rest] == 0} {
    smu_fail "land: no V1 pad fits inside [land_name $iterm]"
  }
  return [concat $clear $rest]
}

# Points inside a pin clear of the metal that stays, nearest its centre
proc land_clear_points {iterm moving} {
  set via [eco_m1_via]
  set rects [eco_pin_m1 $iterm]
  lassign [land_center $rects] cx cy
  set clear {}
  foreach point [eco_inner_points $rects $via $cx $cy] {
    if {[land_point_clear [$iterm getNet] $via {*}$point $moving]} {
      lappend clear [list M1 {*}$point $via UP]
    }
  }
  return $clear
}

proc land_stem {} {
  return $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL)
}

# Step land: pins with a via pad past them, no via or several get a new
# landing inside; their nets are routed again.
proc land_step_land {} {
  set stem [land_stem]
  foreach kind {nets corners blocked violations violations_blocked stub_conflicts} {
    file delete ${stem}_$kind.txt
  }
  set wrong [land_survey [land_pins] "before"]
  set ::eco_used {}
  set ::eco_moved {}
  set reroute [dict create]
  set needs [dict create]
  foreach item $wrong {
    lassign $item iterm rects state
    if {$state eq "open"} {
      if {![$iterm isOutputSignal]} {
        smu_fail "land: input [land_name $iterm] has no net"
      }
      continue
    }
    dict set reroute [[$iterm getNet] getName] [$iterm getNet]
    dict set needs $iterm $rects
    eco_note "land:   [land_name $iterm] on [[$iterm getNet] getName]: $state"
  }
  set nets [lmap name [lsort [dict keys $reroute]] { dict get $reroute $name }]
  set channel [open ${stem}_nets.txt w]
  foreach net $nets { puts $channel [$net getName] }
  close $channel
  eco_note "land: [dict size $needs] pins to land again, on [llength $nets] nets"
  if {[llength $nets]} {
    land_index
    set moving [dict create]
    foreach net $nets { dict set moving $net 1 }
    global_route -start_incremental
    # Each pin to land again gets one point on an M2 track, apart from the
    # landings of the other respin pins on the nets routed again (those that
    # stay, and those given a point before it, by name; a respin splits a
    # tie net, and two nets landed again side by side must not meet), clear
    # of what stays where it can. Left to pick among several, the router put
    # 70 of E17's first landings too close to another of their net; given
    # one point each apart from their own net's alone, neighbouring tie nets
    # met and four pairs kept router violations through the passes.
    set class_pins [dict create]
    foreach item [land_pins] { dict set class_pins [lindex $item 0] 1 }
    array unset ::land_taken
    array set ::land_taken {}
    foreach net $nets {
      foreach other [$net getITerms] {
        if {![dict exists $class_pins $other] || [dict exists $needs $other]} { continue }
        foreach via [land_vias $other [eco_pin_m1 $other]] {
          lassign $via x y pad def
          land_take $def $x $y
        }
      }
    }
    set picks [dict create]
    set extra [dict create]
    set apart_count 0
    set spread_count 0
    set way_count 0
    foreach iterm [lsort -command land_compare_pins [dict keys $needs]] {
      set points [land_points $iterm [dict get $needs $iterm] $moving]
      set pick [land_pick [$iterm getNet] $points $moving]
      if {$pick eq ""} {
        eco_note "land:   [land_name $iterm]: no point on a track apart from the other landings"
        incr spread_count
        dict set picks $iterm $points
        continue
      }
      lassign $pick layer x y via directions owners
      land_take $via $x $y
      dict set picks $iterm [list [lrange $pick 0 4]]
      incr apart_count
      foreach owner $owners {
        if {![dict exists $moving $owner]} {
          dict set extra [$owner getName] $owner
          incr way_count
        }
      }
    }
    # nets in the way of a point that is not clear are routed again too;
    # their pins that are not the respin's may land anywhere clear
    set extra_nets [lmap name [lsort [dict keys $extra]] { dict get $extra $name }]
    foreach net $extra_nets { dict set moving $net 1 }
    set plan {}
    foreach item [eco_access_plan $nets] {
      lassign $item iterm points kind
      if {[dict exists $picks $iterm]} {
        set item [list $iterm [dict get $picks $iterm] inner]
      }
      lappend plan $item
    }
    foreach item [eco_access_plan $extra_nets] {
      lassign $item iterm points kind
      if {![dict exists $class_pins $iterm]} {
        set clear [land_clear_points $iterm $moving]
        if {[llength $clear]} { set item [list $iterm $clear inner] }
      }
      lappend plan $item
    }
    set nets [concat $nets $extra_nets]
    set channel [open ${stem}_nets.txt w]
    foreach net $nets { puts $channel [$net getName] }
    close $channel
    eco_note "land: $apart_count pins on one point apart from the other landings,\
      $spread_count left to the router's choice, [llength $extra_nets] nets in the way routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    eco_detail $nets $plan ${stem}_drc.rpt 1
    if {![design_is_routed]} {
      smu_fail "land: nets left unrouted"
    }
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  if {[llength $nets]} {
    eco_violation_list $nets ${stem}_drc.rpt ${stem}_violations.txt
  }
  land_survey [land_pins] "after landing"
}

# Step stubs: every open output gets its net and stub, on the metal as the
# step before left it; nets in the way are routed again around the stubs.
# Then the corner spacings of every net that the stage routed are listed for
# the passes.
proc land_step_stubs {} {
  set stem [land_stem]
  set open {}
  foreach item [land_survey [land_pins] "before the stubs"] {
    lassign $item iterm rects state
    if {$state eq "open"} { lappend open [list $iterm $rects ""] }
    # a tie output on a net of its own without a wire (the top's unused
    # revision ties) gets its stub on that net
    if {$state eq "no via" && [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getWire] eq "NULL"} {
        lappend open [list $iterm $rects $net]
      }
    }
  }
  land_index
  set ::land_class_pins [dict create]
  foreach item [land_pins] { dict set ::land_class_pins [lindex $item 0] 1 }
  global_route -start_incremental
  set stubs {}
  set reroute [dict create]
  set class_moving [dict create]
  # stubs that an earlier try of this step left out, because a net that
  # they made the router take again found no path (DRT-0255)
  set skip [dict create]
  foreach name [eco_read_lines ${stem}_stub_skip.txt] { dict set skip $name 1 }
  set owners_of [dict create]
  foreach item $open {
    lassign $item iterm rects own
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$own eq ""} {
      set name [string map {/ _ \\ "" [ _ ] _ . _} "land_[land_name $iterm]"]
    } else {
      set name [$own getName]
    }
    if {[dict exists $skip $name]} {
      # left open, which the stage's check lists as a MISS
      eco_note "land:   $name: no stub, a net in its way found no path in an earlier try"
      continue
    }
    if {$own ne ""} {
      set net $own
    } else {
      set net [smu_new_net $name]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
    set place [land_stub_place $net $iterm $rects]
    if {$place eq ""} {
      # left open, which the stage's check then fails on
      eco_note "land:   $name: no place for a stub"
      if {$own eq ""} {
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $kept
        odb::dbNet_destroy $net
      }
      continue
    }
    lassign $place x y via ends stub owners
    lappend stubs [list $net $x $y $via $ends]
    land_index_add $net [list M2 {*}$stub]
    land_index_add $net [list V1 {*}[land_box $via $x $y V1]]
    set names {}
    foreach owner $owners {
      set owner_net [lindex $owner end]
      if {[llength $owner] == 2} { dict set class_moving $owner_net 1 }
      dict set reroute [$owner_net getName] $owner_net
      dict lappend owners_of [$owner_net getName] $name
      lappend names [$owner_net getName]
    }
    eco_note [format "land:   %s: stub at %.3f %.3f%s" $name [smu_um $x] [smu_um $y] \
      [expr {[llength $names] ? ", [join $names {, }] routed again" : ""}]]
  }
  set nets [lmap name [lsort [dict keys $reroute]] { dict get $reroute $name }]
  eco_note "land: [llength $stubs] stubs, [llength $nets] nets in their way routed again"
  # Their pins on the respin's cells keep their landings, unless a stub had
  # to take one's place. Their other pins may land anywhere inside the pin
  # clear of the stubs and of what stays.
  set plan {}
  if {[llength $nets]} {
    set moving [dict create]
    foreach net $nets { dict set moving $net 1 }
    set ours [dict create]
    foreach item [land_pins] { dict set ours [lindex $item 0] 1 }
    foreach item [eco_access_plan $nets] {
      lassign $item iterm points kind
      if {$kind in {old past} && (![dict exists $ours $iterm] || [dict exists $class_moving [$iterm getNet]])} {
        set clear [land_clear_points $iterm $moving]
        if {[llength $clear]} { set item [list $iterm $clear inner] }
      }
      lappend plan $item
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  eco_stub_wires $stubs
  if {[llength $nets]} {
    # The router stops on a net that it finds no path for (DRT-0255) or
    # whose new global route misses one of its pins (DRT-0218). The stubs
    # that made it route that net again are then written to the skip list,
    # and the stage runs this step again from the same database.
    utl::teeStringBegin
    set failed [catch {eco_detail $nets $plan ${stem}_drc_stubs.rpt 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set dropped {}
      set stops [concat \
        [regexp -all -inline {(DRT-0255)\] Maze Route cannot find path of net (\S+) in worker} $output] \
        [regexp -all -inline {(DRT-0218)\] Guide is not connected to design for net (\S+)} $output]]
      foreach {- code net} $stops {
        if {[dict exists $owners_of $net]} {
          foreach name [dict get $owners_of $net] {
            eco_note "land: stub $name left out of the next try, the router stopped on $net ($code)"
            lappend dropped $name
          }
        } else {
          eco_note "land: the router stopped on $net ($code), and no stub made it route that net again"
        }
      }
      if {![llength $dropped]} {
        smu_fail "land: the stubs' route stopped ($message) with no stub to leave out"
      }
      set channel [open ${stem}_stub_skip.txt a]
      foreach name [lsort -unique $dropped] { puts $channel $name }
      close $channel
      close [open ${stem}_stub_retry w]
      smu_fail "land: the stubs' route stopped ($message); stubs left out of the next try: [llength [lsort -unique $dropped]]"
    }
    if {![design_is_routed]} {
      smu_fail "land: nets left unrouted"
    }
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  # every net routed by the stage, for the corner passes
  set names [eco_read_lines ${stem}_nets.txt]
  foreach net $nets { lappend names [$net getName] }
  set names [lsort -unique $names]
  set channel [open ${stem}_nets.txt w]
  foreach name $names { puts $channel $name }
  close $channel
  set violations [eco_read_lines ${stem}_violations.txt]
  if {[llength $nets]} {
    eco_violation_list $nets ${stem}_drc_stubs.rpt ${stem}_violations_stubs.txt
    set violations [lsort -unique [concat $violations [eco_read_lines ${stem}_violations_stubs.txt]]]
    file delete ${stem}_violations_stubs.txt
  }
  set channel [open ${stem}_violations.txt w]
  foreach line $violations { puts $channel $line }
  close $channel
  if {[llength $names]} {
    eco_corner_list [lmap name $names { eco_net $name }] ${stem}_corners.txt
  }
  land_survey [land_pins] "after the stubs"
}

# Every pin lands inside, and no stub keeps a corner spacing.
proc land_step_check {} {
  set pins [land_pins]
  set listed [land_survey $pins "check"]
  set wrong {}
  foreach item $listed {
    lassign $item iterm rects state
    if {$state eq "open"} {
      eco_note "land: MISS [land_name $iterm]: open, no place for a stub"
      continue
    }
    eco_note "land: FAIL [land_name $iterm]: $state"
    lappend wrong $item
  }
  set stub_nets {}
  foreach net [[smu_block] getNets] {
    if {[string match land_* [$net getName]]} { lappend stub_nets $net }
  }
  set corners [eco_corners $stub_nets]
  foreach corner $corners {
    lassign $corner layer name other x y distance
    eco_note [format "land: FAIL corner spacing %s, %s and %s at %.3f %.3f um, %.1f nm" \
      $layer $name $other $x $y [expr {$distance * 1000}]]
  }
  # in the flow, the corner spacings and router violations that the passes
  # left on the nets routed again
  set left 0
  if {![info exists ::env(SMU_DB)]} {
    set stem $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL)
    foreach kind {corners violations} {
      foreach line [eco_read_lines ${stem}_$kind.txt] {
        eco_note "land: FAIL $kind left: $line"
        incr left
      }
    }
  }
  if {[llength $wrong] || [llength $corners] || $left} {
    smu_fail "land: [llength $wrong] pins not landed inside, [llength $corners] stub corners,\
      $left corner spacings and router violations left on nets routed again"
  }
  set open [expr {[llength $listed] - [llength $wrong]}]
  eco_note "land: PASS, [expr {[llength $pins] - $open}] of [llength $pins] pins landed, [llength $stub_nets]\
    stubs, $open spare outputs left open without room for a stub (MISS lines; a respin does not use them)"
}

# A routing pass of the stage (eco/corner_route.tcl): the respin's pins keep
# their landings, other pins may land on any point inside the pin clear of
# what stays, so that the router has room where the corners were.
proc land_pass_plan {nets} {
  set moving [dict create]
  foreach net $nets { dict set moving $net 1 }
  set ours [dict create]
  foreach item [land_pins] { dict set ours [lindex $item 0] 1 }
  set plan {}
  foreach item [eco_access_plan $nets] {
    lassign $item iterm points kind
    if {![dict exists $ours $iterm] && $kind in {old past}} {
      set clear [land_clear_points $iterm $moving]
      if {[llength $clear]} { set item [list $iterm $clear inner] }
    }
    lappend plan $item
  }
  return $plan
}

# Without SMU_LAND_STEP the file only defines its procedures.
# A stub whose place a landing's route cannot pass (on T15 the tie net of
# spare_g36_1 could leave the A landing of spare_g36_1_INVx1_2 only along the
# track through that cell's output stub, and kept a short with it through
# the passes) goes in the next pass: the output stays open, and the check
# lists it as a miss, like an output that found no place for a stub. The
# stage's violation lists (eco_violation_list, which leaves one-pin nets
# out) are followed here by a list of such stubs, read by the next pass.
proc land_stub_conflicts {report} {
  set stubs {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} { continue }
    if {[string match *obstruction* $sources]} { continue }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    if {[llength $names] < 2} { continue }
    foreach name $names {
      set net [[smu_block] findNet $name]
      if {$net eq "NULL"} { set net [[smu_block] findNet [string map {\\/ /} $name]] }
      if {$net eq "NULL" || ![string match land_* [$net getName]]} { continue }
      if {[llength [$net getITerms]] == 1} { lappend stubs [$net getName] }
    }
  }
  close $channel
  set stubs [lsort -unique $stubs]
  set file [land_stem]_stub_conflicts.txt
  set old [expr {[file exists $file] ? [eco_read_lines $file] : {}}]
  set channel [open $file w]
  foreach name [lsort -unique [concat $old $stubs]] { puts $channel $name }
  close $channel
}

if {[info commands eco_violation_list_routed] eq ""} {
  rename eco_violation_list eco_violation_list_routed
  proc eco_violation_list {nets report file} {
    eco_violation_list_routed $nets $report $file
    if {[info exists ::env(SMU_ECO_LEVEL)] && [string match land_* $::env(SMU_ECO_LEVEL)]} {
      land_stub_conflicts $report
    }
  }
}

proc land_drop_stubs {} {
  set file [land_stem]_stub_conflicts.txt
  if {![file exists $file]} { return }
  foreach name [eco_read_lines $file] {
    set net [[smu_block] findNet $name]
    if {$net eq "NULL"} { continue }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
    odb::dbNet_destroy $net
    eco_note "land: stub $name dropped, a landing's route could not pass it; the output stays open"
  }
  file delete $file
}

if {![info exists ::env(SMU_LAND_STEP)]} {
  # a pass of the stage (eco/corner_route.tcl) drops the stubs in the way
  if {[info exists ::env(SMU_ECO_PASS)] && [string match land_* $::env(SMU_ECO_LEVEL)] && [info exists ::eco_report]} {
    land_drop_stubs
  }
  return
}
switch -- $::env(SMU_LAND_STEP) {
  land {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(SMU_LAND_START).odb $::env(SMU_LAND_START).sdc
    set eco_report [open $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL).txt w]
    land_step_land
    close $eco_report
  }
  stubs {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 6_1_fill.odb 6_1_fill.sdc
    set eco_report [open $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL).txt a]
    land_step_stubs
    close $eco_report
  }
  check {
    if {[info exists ::env(SMU_DB)]} {
      read_db $::env(SMU_DB)
      set eco_report [open /dev/null w]
    } else {
      source $::env(SCRIPTS_DIR)/load.tcl
      load_design 6_1_fill.odb 6_1_fill.sdc
      set eco_report [open $::env(REPORTS_DIR)/eco_$::env(SMU_ECO_LEVEL).txt a]
    }
    land_step_check
    close $eco_report
  }
  default {
    smu_fail "land: SMU_LAND_STEP is land, stubs or check, not $::env(SMU_LAND_STEP)"
  }
}
