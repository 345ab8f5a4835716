# Spare, Vt and utilization checks on a placed or later database
source $::env(SMU_ROOT)/flow/common/util.tcl

set level $::env(SMU_LEVEL)
if {![file exists $::env(SMU_DB)]} {
  puts "check_cells: $level not checked, no database $::env(SMU_DB)"
  exit 1
}
read_db $::env(SMU_DB)
set block [smu_block]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc judge {good message} {
  if {$good} { pass $message } else { fail $message }
}

# Targets
set spare_share 1.5
set spare_reach 25.0
set cluster_reach 10.0
set cluster_cells 30
set cluster_xor 8
set slvt_share 35.0
set cluster_register [dict create smu_engine {*u_requant/block_scale_q*} smu_top {u_regs/*}]
set group_kinds {NAND NOR INV XOR AOI OAI BUF}
# Utilization bands at placement, after the tree and after routing. The
# engine's outline was set for 56% of standard cells after routing, so its
# routed band is 56% to the nearest percent (floorplan document).
set utilization_bands [dict create smu_engine {48 60 50 64 55.5 56.5} smu_top {15 60 18 64 18 64}]

if {![dict exists $cluster_register $level]} {
  puts "check_cells: $level not checked, no targets for it"
  exit 1
}
if {[$block getName] ne $level} {
  puts "check_cells: $level not checked, the database holds [$block getName]"
  exit 1
}

proc spare_kind {master_name} {
  if {[regexp {^(NAND|NOR|INV|XNOR|XOR|AOI|OAI|BUF)[0-9]*x} $master_name -> kind]} {
    return [expr {$kind eq "XNOR" ? "XOR" : $kind}]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match {TIE*} [[$inst getMaster] getName]]
}

# A spare gate is free while its output drives nothing, and a spare flop
# while its D input still hangs on a tie cell.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}
proc tied_input {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [is_tie [$other getInst]]} { return 1 }
  }
  return 0
}

proc nearest {x y points} {
  set best ""
  set best_distance 1e9
  foreach point $points {
    lassign $point point_x point_y name
    set distance [expr {hypot($point_x - $x, $point_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best_distance $best]
}

# Cells
set vt_counts [dict create L 0 R 0 SL 0]
set cells 0
set odd_vt {}
set flops {}
set spare_area 0.0
set spare_logic {}
set used_spares 0
set odd_spares {}
set group_points {}
set group_kinds_found {}
set group_flops {}
set engines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {$master_name eq "smu_engine"} { lappend engines $inst }
    continue
  }
  if {[$master isFiller]} { continue }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    dict incr vt_counts $vt
  } else {
    lappend odd_vt $master_name
  }

  set name [$inst getName]
  set area [expr {[smu_um [$master getWidth]] * [smu_um [$master getHeight]]}]
  if {![string match spare_* $name]} {
    if {[is_flop $inst]} {
      lassign [smu_inst_center $inst] x y
      lappend flops [list $x $y $name]
    }
    continue
  }

  # spares
  set group ""
  regexp {^spare_g(\d+)_} $name -> group
  lassign [smu_inst_center $inst] x y
  if {$group ne ""} {
    dict lappend group_points $group [list $x $y]
  }
  set kind [spare_kind $master_name]
  if {[is_tie $inst]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[is_flop $inst]} {
    if {[tied_input $inst D]} {
      set spare_area [expr {$spare_area + $area}]
      if {$group ne ""} { dict incr group_flops $group }
    } else {
      incr used_spares
    }
  } elseif {$kind ne ""} {
    if {[drives_nothing $inst]} {
      set spare_area [expr {$spare_area + $area}]
      lappend spare_logic [list $x $y $kind [string match spare_c_* $name]]
      if {$group ne ""} { dict set group_kinds_found $group $kind 1 }
    } else {
      incr used_spares
    }
  } else {
    lappend odd_spares $name
  }
}
if {[llength $odd_spares]} {
  fail "[llength $odd_spares] spare instances of no known kind, first [lindex $odd_spares 0]"
}

# Spare area
set area [smu_utilization]
set cell_area [dict get $area cells]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
judge [expr {$share >= $spare_share}] [format \
  "spare area %.1f um2, %.2f%% of %.1f um2 of standard cells, at least %.1f%% (%d spares used)" \
  $spare_area $share $cell_area $spare_share $used_spares]

# Groups
set centres {}
set incomplete {}
dict for {group points} $group_points {
  set short {}
  foreach kind $group_kinds {
    if {![dict exists $group_kinds_found $group $kind]} { lappend short $kind }
  }
  set flop_count [expr {[dict exists $group_flops $group] ? [dict get $group_flops $group] : 0}]
  if {$flop_count != 1} { lappend short "$flop_count free flops" }
  if {[llength $short]} {
    lappend incomplete "g$group ([join $short {, }])"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] g$group]
}
set text "[llength $centres] spare groups with [join $group_kinds {, }] and one scan flop each"
if {[llength $incomplete]} {
  fail "$text, and [llength $incomplete] short of a cell: [join [lrange $incomplete 0 4] {; }]"
} elseif {[llength $centres] == 0} {
  fail "no spare groups"
} else {
  pass $text
}

# Reach of every flop
if {[llength $flops] == 0 || [llength $centres] == 0} {
  fail "spare reach not measured: [llength $flops] flops, [llength $centres] complete groups"
} else {
  set worst 0.0
  set worst_flop ""
  set worst_group ""
  set beyond 0
  foreach flop $flops {
    lassign $flop x y name
    lassign [nearest $x $y $centres] distance group
    if {$distance > $spare_reach} { incr beyond }
    if {$distance > $worst} {
      set worst $distance
      set worst_flop $name
      set worst_group $group
    }
  }
  judge [expr {$beyond == 0}] [format \
    "spare reach: worst flop %.1f um from group %s (%s), at most %.0f um, %d of %d flops beyond" \
    $worst $worst_group $worst_flop $spare_reach $beyond [llength $flops]]
}

# Cluster at the named register
set pattern [dict get $cluster_register $level]
set register {}
foreach flop $flops {
  if {[string match $pattern [lindex $flop 2]]} { lappend register $flop }
}
if {[llength $register] == 0} {
  fail "spare cluster not measured: no flop named like $pattern"
} else {
  set near 0
  set near_xor 0
  set near_cluster 0
  foreach spare $spare_logic {
    lassign $spare x y kind in_cluster
    if {[lindex [nearest $x $y $register] 0] <= $cluster_reach} {
      incr near
      incr near_cluster $in_cluster
      if {$kind eq "XOR"} { incr near_xor }
    }
  }
  judge [expr {$near >= $cluster_cells && $near_xor >= $cluster_xor}] [format \
    "spare cluster: %d logic spares (%d XOR or XNOR, %d of the cluster rows) within %.0f um of %d flops like %s, at least %d (%d)" \
    $near $near_xor $near_cluster $cluster_reach [llength $register] $pattern $cluster_cells $cluster_xor]
}

# West strip of the top
# Every logic cell of the strip is held to the spare reach, not only its
# flops, so that a fix anywhere in the drain port, the distributor or the
# shared unit finds a group in reach. The strip runs from the west edge of
# the core to the engine column, over the column's height.
if {$level eq "smu_top"} {
  if {[llength $engines] == 0 || [llength $centres] == 0} {
    fail "west strip not measured: [llength $engines] engines, [llength $centres] complete groups"
  } else {
    set strip_east [tcl::mathfunc::min {*}[lmap inst $engines { smu_um [[$inst getBBox] xMin] }]]
    set strip_south [tcl::mathfunc::min {*}[lmap inst $engines { smu_um [[$inst getBBox] yMin] }]]
    set worst 0.0
    set worst_cell ""
    set strip_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} { continue }
      if {[string match spare_* [$inst getName]]} { continue }
      lassign [smu_inst_center $inst] x y
      if {$x >= $strip_east || $y < $strip_south} { continue }
      incr strip_cells
      set distance [lindex [nearest $x $y $centres] 0]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
      }
    }
    if {$strip_cells == 0} {
      fail "west strip not measured: no cells west of x = $strip_east um"
    } else {
      judge [expr {$worst <= $spare_reach}] [format \
        "west strip: worst cell %.1f um from a group (%s), at most %.0f um, %d cells west of x = %.2f um above y = %.2f um" \
        $worst $worst_cell $spare_reach $strip_cells $strip_east $strip_south]
    }
  }
}

# NaN flag hook
# A free spare flop of a group, on a clock leaf and in a chain, near each
# engine's spare_out pin, so that a metal-only respin can register the
# engine's flag before its long run to the register block.
if {$level eq "smu_top"} {
  set hooks {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_} [$inst getName]] || ![is_flop $inst] || ![tied_input $inst D]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    set chain_net [[$inst findITerm SI] getNet]
    if {$clock_net eq "NULL" || $chain_net eq "NULL" || [tied_input $inst SI]} { continue }
    set leaf 0
    foreach other [$clock_net getITerms] {
      if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} { continue }
    lassign [smu_inst_center $inst] x y
    lappend hooks [list $x $y [$inst getName]]
  }
  if {[llength $engines] == 0} {
    fail "flag hook not measured: no engines"
  }
  foreach engine $engines {
    set pin [$engine findITerm spare_out]
    if {$pin eq "NULL" || [llength $hooks] == 0} {
      fail "flag hook not measured at [$engine getName]: [llength $hooks] free spare flops on a leaf and a chain"
      continue
    }
    set box [$pin getBBox]
    set x [smu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [nearest $x $y $hooks] distance name
    judge [expr {$distance <= $spare_reach}] [format \
      "flag hook: %s/spare_out %.1f um from %s, a free spare flop on a clock leaf and a chain, at most %.0f um" \
      [$engine getName] $distance $name $spare_reach]
  }
}

# SLVT share
if {[llength $odd_vt]} {
  fail "[llength $odd_vt] cells without a Vt in their name, first [lindex $odd_vt 0]"
} elseif {$cells == 0} {
  fail "no standard cells"
} else {
  set slvt [expr {100.0 * [dict get $vt_counts SL] / $cells}]
  judge [expr {$slvt <= $slvt_share}] [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), at most %.0f%%" \
    $slvt $cells [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $slvt_share]
}

# Utilization
set stage [file tail $::env(SMU_DB)]
if {![regexp {^([3-6])_} $stage -> step]} {
  fail "utilization not judged: stage of $stage unknown"
} else {
  lassign [dict get $utilization_bands $level] place_low place_high late_low late_high routed_low routed_high
  if {$step == 3} {
    set low $place_low
    set high $place_high
    set when "at placement"
  } elseif {$step == 6} {
    set low $routed_low
    set high $routed_high
    set when "after routing"
  } else {
    set low $late_low
    set high $late_high
    set when "after placement"
  }
  set utilization [expr {100 * [dict get $area utilization]}]
  set free [expr {[dict get $area core] - [dict get $area macros]}]
  judge [expr {$utilization >= $low && $utilization <= $high}] [format \
    "utilization %.1f%% (%.1f um2 of cells over %.1f um2 of core less macros), %.1f to %.1f%% %s" \
    $utilization $cell_area $free $low $high $when]
}

if {$failures} {
  puts "check_cells: $level FAILED with $failures violations"
  exit 1
}
puts "check_cells: $level passed"
exit 0
