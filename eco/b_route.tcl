# Routing steps of the B stepping only, after the first route of
# eco/spare_eco.tcl (which the base top's fix stage also uses, and which
# stays as it is)

# The routed base database, read into a database of its own, for the V1
# vias that the base route landed on each pin
proc eco_b_base_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    smu_fail "eco: no block in $file"
  }
  return $block
}

# The base's V1 vias on a pin, as points {M1 x y via UP} with the via of
# this database's technology. The placement is the base's, so the pin lies
# where it lay then, whatever net held it.
proc eco_b_base_landings {base iterm} {
  set inst [$base findInst [[$iterm getInst] getName]]
  if {$inst eq "NULL"} {
    smu_fail "eco: [[$iterm getInst] getName] is not in the base database"
  }
  set base_iterm [$inst findITerm [[$iterm getMTerm] getName]]
  set net [$base_iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return {} }
  set rects [eco_pin_m1 $iterm]
  set tech [ord::get_db_tech]
  set points {}
  foreach via [eco_v1_vias [$net getWire]] {
    lassign $via x y pad def
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        set own [$tech findVia [$def getName]]
        if {$own eq "NULL"} {
          smu_fail "eco: via [$def getName] of the base is not in the technology"
        }
        lappend points [list M1 $x $y $own UP]
        break
      }
    }
  }
  return $points
}

# In the passes after the first route, a pin that had a V1 via in the base
# gets that one point and no other. The plan of eco_access_plan is taken
# from the wires of the route before, so its old via is the first route's,
# and the first route may have left the base's landing for another point
# inside the pin (on T14, the new load of revision bit 0 took a point that
# ends 26 nm from the next net's line end on the same track).
proc eco_b_strict_plan {plan base} {
  set strict {}
  set moved 0
  foreach item $plan {
    lassign $item iterm points kind
    if {$kind ne "past"} {
      set landings [eco_b_base_landings $base $iterm]
      if {[llength $landings]} {
        set first [lindex $points 0]
        set landing [lindex $landings 0]
        if {[lindex $first 1] != [lindex $landing 1] || [lindex $first 2] != [lindex $landing 2]} {
          incr moved
          eco_note [format "eco:   %s/%s back on its base V1 via at %.3f %.3f" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [smu_um [lindex $landing 1]] [smu_um [lindex $landing 2]]]
        }
        set item [list $iterm [list $landing] base]
      }
    }
    lappend strict $item
  }
  set base_count [llength [lsearch -all -index 2 $strict base]]
  eco_note "eco: $base_count pins on their base V1 via alone, $moved of them moved back from the route before"
  return $strict
}

# Line ends at a corner spacing
# A corner between two line ends on neighbouring tracks goes when one of
# them runs on along its track past the other's end, so that their edges
# face each other at the track spacing. The line end of a routed net is
# extended by a patch of its own track's width, to one wire width past the
# other corner, where nothing of another net or of a cell lies within the
# end-to-end spacing ahead of the new end or within less than the spacing
# beside it, and no cell shape off its corners within the corner spacing.
# This is what the router does by patches between nets that it routes; it
# checks no corner against held wiring.
set ::eco_b_end_to_end_um 0.031

proc eco_b_layer_rects {layer} {
  set rects {}
  foreach net [[smu_block] getNets] {
    foreach rect [eco_net_rects $net [list $layer]] {
      lappend rects [list $net {*}[lrange $rect 1 end]]
    }
  }
  foreach obstruction [[smu_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend rects [list NULL [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [concat $rects [eco_b_inst_rects $layer]]
}

# The cells' own shapes on a layer, pins (with their net) and obstructions
# (with NULL), in the block's coordinates, each marked "cell". On T22 a line end extended on M2
# came 18 nm from the corner of an M2 obstruction of a register
# (u_drain/entry[0][140]), a corner spacing that sign-off's routing check
# read and the extension did not see.
proc eco_b_inst_rects {layer} {
  array set shapes_of {}
  set rects {}
  foreach inst [[smu_block] getInsts] {
    set master [$inst getMaster]
    set key [$master getName]
    if {![info exists shapes_of($key)]} {
      set shapes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set tech_layer [$box getTechLayer]
            if {$tech_layer ne "NULL" && [$tech_layer getName] eq $layer} {
              lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        set tech_layer [$box getTechLayer]
        if {$tech_layer ne "NULL" && [$tech_layer getName] eq $layer} {
          lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set shapes_of($key) $shapes
    }
    if {[llength $shapes_of($key)] == 0} { continue }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach shape $shapes_of($key) {
      lassign $shape mterm x1 y1 x2 y2
      set owner NULL
      if {$mterm ne ""} {
        set iterm [$inst findITerm $mterm]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set owner [$iterm getNet] }
      }
      switch -- $orient {
        R0 { set box [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
        MX { set box [list [expr {$ox + $x1}] [expr {$oy - $y2}] [expr {$ox + $x2}] [expr {$oy - $y1}]] }
        MY { set box [list [expr {$ox - $x2}] [expr {$oy + $y1}] [expr {$ox - $x1}] [expr {$oy + $y2}]] }
        R180 { set box [list [expr {$ox - $x2}] [expr {$oy - $y2}] [expr {$ox - $x1}] [expr {$oy - $y1}]] }
        default {
          # a turned cell blocks with its whole outline
          set bbox [$inst getBBox]
          set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
          set owner NULL
        }
      }
      lappend rects [list $owner {*}$box cell]
    }
  }
  return $rects
}

# 1 where no cell shape of another net or no obstruction lies diagonally
# off the patch within the layer's corner spacing (eco_corners in
# eco/spare_eco.tcl takes the same square reach), else 0. The wires of
# other nets are left to eco_corners, which the step runs after the
# patches and which tells a corner from the inside of a wire: the same test
# against wires refused patches that the land stage of E23 had made and
# sign-off's routing check passed (net4010 against
# u_p2_datapath/g_lane[1].u_lane/_3412_ among them).
proc eco_b_corner_clear {net layer patch rects} {
  if {![dict exists $::eco_corner_um $layer]} { return 1 }
  set reach [expr {round([dict get $::eco_corner_um $layer] * [smu_dbu])}]
  lassign $patch px1 py1 px2 py2
  foreach rect $rects {
    lassign $rect owner x1 y1 x2 y2 kind
    if {$kind ne "cell" || $owner eq $net} { continue }
    set dx [expr {max($x1 - $px2, $px1 - $x2)}]
    set dy [expr {max($y1 - $py2, $py1 - $y2)}]
    if {$dx > 0 && $dy > 0 && $dx < $reach && $dy < $reach} { return 0 }
  }
  return 1
}

# The patch that takes net's corner cx cy past the other corner ox oy along
# the layer's direction, as {x1 y1 x2 y2}, or {} where it cannot go
proc eco_b_end_patch {net layer cx cy ox oy ux uy rects} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set spacing [$tech_layer getSpacing]
  set ahead [expr {round($::eco_b_end_to_end_um * [smu_dbu])}]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  # the net's rect whose corner it is: its line end, across the track
  set track {}
  foreach rect [eco_net_rects $net [list $layer]] {
    lassign $rect - x1 y1 x2 y2
    if {($cx == $x1 || $cx == $x2) && ($cy == $y1 || $cy == $y2)} {
      set track [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]
      break
    }
  }
  if {$track eq ""} { return {} }
  lassign $track low high
  if {$high - $low != $width} { return {} }
  if {$horizontal} {
    set from $cx
    set to [expr {$ox + $ux * $width}]
    set step $ux
  } else {
    set from $cy
    set to [expr {$oy + $uy * $width}]
    set step $uy
  }
  # clear of other metal: ahead of the new end by the end-to-end spacing,
  # and beside the patch by less than the spacing
  set along [lsort -integer [list $from [expr {$to + $step * $ahead}]]]
  set across [list [expr {$low - $spacing + 1}] [expr {$high + $spacing - 1}]]
  if {$horizontal} {
    set clear [list [lindex $along 0] [lindex $across 0] [lindex $along 1] [lindex $across 1]]
  } else {
    set clear [list [lindex $across 0] [lindex $along 0] [lindex $across 1] [lindex $along 1]]
  }
  lassign $clear qx1 qy1 qx2 qy2
  foreach rect $rects {
    lassign $rect owner x1 y1 x2 y2
    if {$owner eq $net} { continue }
    if {$x1 < $qx2 && $x2 > $qx1 && $y1 < $qy2 && $y2 > $qy1} { return {} }
  }
  set along [lsort -integer [list $from $to]]
  if {$horizontal} {
    set patch [list [lindex $along 0] $low [lindex $along 1] $high]
  } else {
    set patch [list $low [lindex $along 0] $high [lindex $along 1]]
  }
  if {![eco_b_corner_clear $net $layer $patch $rects]} { return {} }
  return $patch
}

# Adds the patch to the net's wire as a path of its own: a point on the
# patch and a RECT about it
proc eco_b_add_patch {net layer patch} {
  lassign $patch x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
}

# Extends a line end at each corner of the list, the routed net's first and
# else the other's where that net is routed too (or held nets may be
# extended). Returns the corners left.
# A held net's line end is extended only where ::eco_b_extend_held is 1:
# the B stepping keeps the base's nets as they are, while the top's fix
# stage, before any respin, may lengthen either net of a corner (on a trial
# on T22 one corner of u_drain/net4314 stayed because its other net, held,
# had room and net4314 had none).
set ::eco_b_extend_held 0

proc eco_b_extend_ends {corners routed} {
  set left {}
  array set layer_rects {}
  foreach corner $corners {
    lassign $corner layer name other_name - - - cx cy ox oy ux uy
    if {![info exists layer_rects($layer)]} {
      set layer_rects($layer) [eco_b_layer_rects $layer]
    }
    set tries [list [list [eco_net $name] $cx $cy $ox $oy $ux $uy]]
    if {$other_name in $routed || $::eco_b_extend_held} {
      lappend tries [list [eco_net $other_name] $ox $oy $cx $cy [expr {-$ux}] [expr {-$uy}]]
    }
    set done 0
    foreach try $tries {
      lassign $try net ax ay bx by vx vy
      set patch [eco_b_end_patch $net $layer $ax $ay $bx $by $vx $vy $layer_rects($layer)]
      if {$patch eq ""} { continue }
      eco_b_add_patch $net $layer $patch
      lappend layer_rects($layer) [list $net {*}$patch]
      eco_note [format "eco: %s line end of %s extended on %s from %.3f %.3f to %.3f %.3f" \
        $layer [$net getName] $layer {*}[lmap value $patch { smu_um $value }]]
      set done 1
      break
    }
    if {!$done} {
      eco_note "eco: no room to extend a line end at the corner of $name and $other_name on $layer"
      lappend left $corner
    }
  }
  return $left
}
