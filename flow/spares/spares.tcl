# Spare cells
# Groups of NAND, NOR, inverter, XOR, AOI, OAI and buffer, each with its own
# tie cell and one scan flop, on a grid that keeps every flop within reach
# of a group. The flop hangs on the ungated core clock, so that a respin flop
# captures in every cycle, and the stitcher puts it in a chain with the
# others. The logic spares and their ties are dont_touch. The flop is not,
# because the tree builder stops on a dont_touch sink.
source $::env(SMU_COMMON_DIR)/util.tcl

set ::smu_spare_logic {
  NAND2x1_ASAP7_75t_R {A B}
  NOR2x1_ASAP7_75t_R {A B}
  INVx1_ASAP7_75t_R {A}
  XOR2x1_ASAP7_75t_R {A B}
  AOI21x1_ASAP7_75t_R {A1 A2 B}
  OAI21x1_ASAP7_75t_R {A1 A2 B}
  BUFx2_ASAP7_75t_R {A}
}
set ::smu_spare_flop SDFHx1_ASAP7_75t_R
set ::smu_spare_reach 25.0
set ::smu_spare_protect {}

proc smu_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[smu_um [$master getWidth]] * [smu_um [$master getHeight]]}]
}

proc smu_spare_tie {prefix x y} {
  set tie [smu_new_inst TIELOx1_ASAP7_75t_R ${prefix}_tie $x $y]
  set net [smu_new_net ${prefix}_low]
  [$tie findITerm L] connect $net
  lappend ::smu_spare_protect $tie
  return $net
}

# A row of cells from x, y on; returns the created instances.
proc smu_spare_cells {prefix masters low x y} {
  set created {}
  set index 0
  foreach master_name $masters {
    set inputs [dict get $::smu_spare_logic $master_name]
    set kind [lindex [split $master_name _] 0]
    set inst [smu_new_inst $master_name ${prefix}_${kind}_$index $x $y]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $low
    }
    lappend ::smu_spare_protect $inst
    lappend created $inst
    set x [expr {$x + [smu_um [[$inst getMaster] getWidth]]}]
    incr index
  }
  return $created
}

proc smu_nearest {x y points} {
  set best ""
  set best_distance 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc smu_on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc smu_spares {} {
  set block [smu_block]
  set core_box [$block getCoreArea]
  set core [list [smu_um [$core_box xMin]] [smu_um [$core_box yMin]] \
                 [smu_um [$core_box xMax]] [smu_um [$core_box yMax]]]
  lassign $core cx0 cy0 cx1 cy1

  set boxes {}
  set macro_boxes {}
  set flops {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[smu_um [$box xMin]] - 1.5}] [expr {[smu_um [$box yMin]] - 1.5}] \
                          [expr {[smu_um [$box xMax]] + 1.5}] [expr {[smu_um [$box yMax]] + 1.5}]]
      lappend macro_boxes [list [smu_um [$box xMin]] [smu_um [$box yMin]] [smu_um [$box xMax]] [smu_um [$box yMax]]]
      continue
    }
    if {[string match {TAPCELL*} [$master getName]]} { continue }
    set cell_area [expr {$cell_area + [smu_master_area [$master getName]]}]
    if {[string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
      lappend flops $inst
    }
  }

  # grid at most 24 um apart less the points on macros, then a group for
  # every flop still out of reach
  set columns [expr {int(ceil(($cx1 - $cx0) / 24.0))}]
  set rows [expr {int(ceil(($cy1 - $cy0) / 24.0))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col < $columns} {incr col} {
      set x [expr {$cx0 + ($col + 0.5) * ($cx1 - $cx0) / $columns}]
      set y [expr {$cy0 + ($row + 0.5) * ($cy1 - $cy0) / $rows}]
      if {![smu_on_macro $x $y $boxes]} {
        lappend points [list $x $y]
      }
    }
  }
  # a group just outside each named pin of a hardened block
  if {[info exists ::env(SMU_SPARE_PINS)]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} { continue }
      foreach pin_name $::env(SMU_SPARE_PINS) {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { continue }
        set pin_box [$iterm getBBox]
        set inst_box [$inst getBBox]
        set px [smu_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set py [smu_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        if {abs($px - [smu_um [$inst_box xMax]]) < 1.0} {
          set px [expr {$px + 3.5}]
        } elseif {abs($px - [smu_um [$inst_box xMin]]) < 1.0} {
          set px [expr {$px - 3.5 - 8.0}]
        }
        lappend points [list [expr {min(max($px, $cx0 + 1.0), $cx1 - 9.0)}] $py]
        puts [format "spares: group at %s/%s (%.1f %.1f)" [$inst getName] $pin_name $px $py]
      }
    }
  }

  set reach [expr {$::smu_spare_reach - 4.0}]
  foreach inst $flops {
    lassign [smu_inst_center $inst] x y
    if {[lindex [smu_nearest $x $y $points] 1] > $reach} {
      lappend points [list $x $y]
    }
  }

  # The top's west strip (SMU_SPARE_COVER_WEST): every free place from the
  # core's west edge to the engine column within reach, because
  # scripts/check_cells.tcl holds every logic cell there to it, and buffers
  # that come after the spares, such as a port's repair buffer, stand where
  # no flop does. The free area is sampled every 2 um and 1 um inside its
  # north and east edges, and a group goes at each sample still out of reach.
  # A sample is free unless it lies on a macro itself, not on the grid's
  # 1.5 um margin around one, so that the band of about 2 um between the
  # north SRAM and the core's edge is covered.
  if {[info exists ::env(SMU_SPARE_COVER_WEST)] && $::env(SMU_SPARE_COVER_WEST)} {
    set engines {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match smu_engine* [[$inst getMaster] getName]]} {
        lappend engines [$inst getBBox]
      }
    }
    if {[llength $engines] == 0} { smu_fail "spares: no engine to bound the west strip" }
    set strip_east [tcl::mathfunc::min {*}[lmap box $engines { smu_um [$box xMin] }]]
    set strip_south [tcl::mathfunc::min {*}[lmap box $engines { smu_um [$box yMin] }]]
    set added 0
    set ys {}
    for {set y [expr {max($cy0, $strip_south) + 1.0}]} {$y < $cy1 - 1.0} {set y [expr {$y + 2.0}]} {
      lappend ys $y
    }
    lappend ys [expr {$cy1 - 1.0}]
    set xs {}
    for {set x [expr {$cx0 + 1.0}]} {$x < $strip_east - 1.0} {set x [expr {$x + 2.0}]} {
      lappend xs $x
    }
    lappend xs [expr {$strip_east - 1.0}]
    foreach y $ys {
      foreach x $xs {
        if {[smu_on_macro $x $y $macro_boxes]} { continue }
        if {[lindex [smu_nearest $x $y $points] 1] > $reach} {
          lappend points [list $x $y]
          incr added
        }
      }
    }
    puts [format "spares: %d groups added to cover the west strip (x below %.2f um, y above %.2f um)" \
      $added $strip_east $strip_south]
  }

  # enough copies of the logic for the area share, with room for later growth
  set fixed_area [expr {[smu_master_area $::smu_spare_flop] + [smu_master_area TIELOx1_ASAP7_75t_R]}]
  set logic_area 0.0
  dict for {master_name -} $::smu_spare_logic {
    set logic_area [expr {$logic_area + [smu_master_area $master_name]}]
  }
  set share [expr {$::env(SMU_SPARE_SHARE) / 100.0}]
  set per_group [expr {$share * $cell_area / [llength $points]}]
  set copies [expr {max(1, int(ceil(($per_group - $fixed_area) / $logic_area)))}]

  # Each copy is a row of its own with its own tie, so that the tie nets
  # stay a few microns long.
  set logic_masters [dict keys $::smu_spare_logic]
  set enable [$block findNet scan_en]
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL"} { smu_fail "spares: no clk port" }
  set clock [$clock_port getNet]
  set created_logic 0
  set created_area 0.0
  set group 0
  foreach point $points {
    lassign $point x y
    for {set copy 0} {$copy < $copies} {incr copy} {
      set prefix spare_g${group}_$copy
      set row_y [expr {$y + (($copy % 2) ? 1 : -1) * (($copy + 1) / 2) * 0.27}]
      set low [smu_spare_tie $prefix $x $row_y]
      incr created_logic [llength [smu_spare_cells $prefix $logic_masters $low [expr {$x + 0.3}] $row_y]]
    }
    set prefix spare_g$group

    # the group's flop, on the ungated clock
    set flop [smu_new_inst $::smu_spare_flop ${prefix}_flop $x [expr {$y + 0.27}]]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $enable
    incr group
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set created_area [expr {$created_area + [smu_master_area [[$inst getMaster] getName]]}]
    }
  }
  puts [format "spares: %d groups of %d logic cells and a flop, %.1f um2 (%.2f%% of %.1f um2)" \
    $group [expr {$copies * [llength $logic_masters]}] $created_area [expr {100 * $created_area / $cell_area}] $cell_area]

  # cluster at a named register
  if {[info exists ::env(SMU_SPARE_CLUSTER)] && $::env(SMU_SPARE_CLUSTER) ne ""} {
    foreach {pattern count} $::env(SMU_SPARE_CLUSTER) {
      smu_spare_cluster $pattern $count
    }
  }

  # Supplies go on before dont_touch, which global_connect honours.
  global_connect
  foreach inst $::smu_spare_protect {
    $inst setDoNotTouch 1
  }
}

# At least count logic spares, a quarter of them XOR or XNOR, by the
# registers whose names contain the pattern
proc smu_spare_cluster {pattern count} {
  set block [smu_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {[string match "*${pattern}*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend targets $inst
    }
  }
  if {[llength $targets] == 0} {
    smu_fail "spare cluster: no instance named like $pattern"
  }
  set sx 0.0
  set sy 0.0
  foreach inst $targets {
    lassign [smu_inst_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {$sx / [llength $targets]}]
  set y [expr {$sy / [llength $targets]}]

  set xor_count [expr {int(ceil($count / 4.0))}]
  set masters {}
  for {set index 0} {$index < $xor_count} {incr index} {
    lappend masters [expr {$index % 2 ? "XNOR2x1_ASAP7_75t_R" : "XOR2x1_ASAP7_75t_R"}]
  }
  set others {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
              OAI21x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  for {set index 0} {[llength $masters] < $count} {incr index} {
    lappend masters [lindex $others [expr {$index % [llength $others]}]]
  }

  dict set ::smu_spare_logic XNOR2x1_ASAP7_75t_R {A B}
  set per_row 6
  set row 0
  set created 0
  for {set start 0} {$start < [llength $masters]} {incr start $per_row} {
    set slice [lrange $masters $start [expr {$start + $per_row - 1}]]
    set row_y [expr {$y + (($row % 2) ? 1 : -1) * (($row + 1) / 2) * 0.27}]
    set low [smu_spare_tie spare_c_r$row [expr {$x - 1.8}] $row_y]
    incr created [llength [smu_spare_cells spare_c_r$row $slice $low [expr {$x - 1.5}] $row_y]]
    incr row
  }
  puts [format "spares: cluster of %d logic cells (%d XOR/XNOR) at %.1f %.1f by %d instances like %s" \
    $created $xor_count $x $y [llength $targets] $pattern]
}

smu_spares
