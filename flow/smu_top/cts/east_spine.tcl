# East strip clock spine
# The writeback port registers stand in the thin strip east of the engines,
# and the tree builder reached all of them from the west strip through the
# middle channel. In T12 their leaves arrived from 568 to 670 ps at SS, the
# strip's far ends latest, against 602 ps for the port registers as a whole.
# Here every leaf buffer in the strip is driven instead from a branch of its
# own channel: a repeated branch from the register tree's root to the east
# mouth of each channel between the engines, and each leaf on the branch of
# the channel nearest to it. Each branch is then padded at its head to the
# mean arrival of the other registers.
source $::env(SMU_COMMON_DIR)/util.tcl

if {[info commands smu_balance_estimate] eq ""} {
  proc smu_balance_estimate {} { estimate_parasitics -placement }
  proc smu_balance_finish {} {}
}

set ::smu_spine_buffer BUFx16f_ASAP7_75t_L
set ::smu_spine_pad BUFx4_ASAP7_75t_L
set ::smu_spine_pitch 60.0
set ::smu_spine_step 20.0

proc smu_spine_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc smu_spine_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }
}

# The clock gate above a register's clock pin, or an empty string
proc smu_spine_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [smu_spine_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The east edge of the engine column and the channels between the engines
proc smu_spine_geometry {} {
  set engines [smu_insts_of_master smu_engine]
  set boxes [lsort -real -index 1 [lmap engine $engines {
    set box [$engine getBBox]
    list [smu_um [$box xMax]] [smu_um [$box yMin]] [smu_um [$box yMax]]
  }]]
  set east 0.0
  foreach box $boxes { set east [expr {max($east, [lindex $box 0])}] }
  set channels {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set below [lindex $boxes [expr {$index - 1}] 2]
    set above [lindex $boxes $index 1]
    lappend channels [expr {($below + $above) / 2.0}]
  }
  set core [[smu_block] getCoreArea]
  set strip [expr {($east + [smu_um [$core xMax]]) / 2.0}]
  return [list $east $strip $channels]
}

# West edge and bottom of the engine column, and the middle of the south strip
proc smu_spine_south_geometry {} {
  set west 1e9
  set bottom 1e9
  foreach engine [smu_insts_of_master smu_engine] {
    set box [$engine getBBox]
    set west [expr {min($west, [smu_um [$box xMin]])}]
    set bottom [expr {min($bottom, [smu_um [$box yMin]])}]
  }
  set core [[smu_block] getCoreArea]
  return [list $west $bottom [expr {([smu_um [$core yMin]] + $bottom) / 2.0}]]
}

# Ungated leaf buffers of registers on clk inside a box. The register
# port's leaves in the south strip are on reg_clk and stay where they are.
proc smu_spine_leaves {x0 y0 x1 y1} {
  set leaves [dict create]
  foreach inst [[smu_block] getInsts] {
    if {![smu_is_flop $inst]} { continue }
    lassign [smu_inst_center $inst] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { continue }
    set driver [smu_spine_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "" || [smu_spine_gate_of [$inst findITerm CLK]] ne ""} { continue }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} { continue }
    if {[smu_clock_root [$leaf findITerm A]] ne "clk"} { continue }
    lassign [smu_inst_center $leaf] lx ly
    if {$lx < $x0 || $lx > $x1 || $ly < $y0 || $ly > $y1} { continue }
    dict set leaves [$leaf getName] [list $lx $ly]
  }
  return $leaves
}

# The register tree's root above a leaf: the net below the buffer on the
# clock port
proc smu_spine_root {leaf_name} {
  set net [[[[smu_block] findInst $leaf_name] findITerm A] getNet]
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [smu_spine_driver $net]
    if {$driver eq ""} { break }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set root $net
    if {[llength [[$input getNet] getBTerms]] > 0} { break }
    set net [$input getNet]
  }
  if {$root eq ""} { smu_fail "spine: no register tree root above $leaf_name" }
  return $root
}

# The branch that a register hangs on, or -1
proc smu_spine_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [smu_spine_driver $net]
    if {$driver eq ""} { return -1 }
    set name [[$driver getInst] getName]
    if {[regexp {^clk_east_(\d+)_} $name -> group]} { return $group }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return -1 }
    set net [$input getNet]
  }
  return -1
}

# Mean arrival of the branches' registers and of all other top registers on clk
proc smu_spine_arrivals {} {
  set groups {}
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} { continue }
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$clocks ne "clk"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
    set group [smu_spine_group $inst]
    if {$group < 0} {
      set total [expr {$total + $arrival}]
      incr count
    } else {
      dict lappend groups $group $arrival
    }
  }
  if {$count == 0} { smu_fail "east spine: no register on clk" }
  set means {}
  dict for {group values} $groups {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {$total / $count}] $means]
}

proc smu_spine_pads {group} {
  set block [smu_block]
  set net [$block findNet clk_east_${group}_stub]
  set pads 0
  while {$net ne "NULL"} {
    set loads [smu_spine_loads $net]
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    if {![string match clk_east_pad_* [$inst getName]]} { break }
    incr pads
    set net [[$inst findITerm Y] getNet]
  }
  return $pads
}

proc smu_spine_add_pad {group} {
  set block [smu_block]
  set stub [$block findNet clk_east_${group}_stub]
  set head [[smu_spine_driver $stub] getInst]
  lassign [smu_inst_center $head] x y
  set serial 0
  while {[$block findInst clk_east_pad_$serial] ne "NULL"} { incr serial }
  set pad [smu_new_inst $::smu_spine_pad clk_east_pad_$serial $x $y]
  set out [smu_new_net clk_east_pad_${serial}_out]
  foreach iterm [smu_spine_loads $stub] {
    $iterm disconnect
    $iterm connect $out
  }
  [$pad findITerm A] connect $stub
  [$pad findITerm Y] connect $out
}

proc smu_spine_remove_pad {group} {
  set block [smu_block]
  set stub [$block findNet clk_east_${group}_stub]
  set pad [[lindex [smu_spine_loads $stub] 0] getInst]
  set out [[$pad findITerm Y] getNet]
  set loads [smu_spine_loads $out]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
  foreach iterm $loads { $iterm connect $stub }
}

# Branches padded towards the other registers' mean, in rounds, since a
# buffer's delay depends on its load
proc smu_east_spine_balance {} {
  set last {}
  for {set round 0} {$round < 4} {incr round} {
    smu_balance_estimate
    lassign [smu_spine_arrivals] target means

    # a pad's delay, learnt from the round before
    set steps {}
    dict for {group mean} $means {
      if {![dict exists $last $group]} { continue }
      lassign [dict get $last $group] old_mean old_pads
      set moved [expr {[smu_spine_pads $group] - $old_pads}]
      if {$moved != 0} { lappend steps [expr {($mean - $old_mean) / $moved}] }
    }
    if {[llength $steps] > 0} {
      set ::smu_spine_step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
      puts [format "east spine: a pad gives %.1f ps" $::smu_spine_step]
    }

    set changed 0
    dict for {group mean} $means {
      dict set last $group [list $mean [smu_spine_pads $group]]
      set offset [expr {$mean - $target}]
      set pads [smu_spine_pads $group]
      set count [expr {int(round(-$offset / $::smu_spine_step))}]
      if {$count < -$pads} { set count [expr {-$pads}] }
      puts [format "east spine: round %d, branch %d at %.1f ps against %.1f ps (%+.1f), %d pads, %+d" \
        $round $group $mean $target $offset $pads $count]
      for {set index 0} {$index < $count} {incr index} { smu_spine_add_pad $group }
      for {set index 0} {$index < -$count} {incr index} { smu_spine_remove_pad $group }
      if {$count != 0} { incr changed }
    }
    if {$changed == 0} { break }
  }
}

proc smu_east_spine {} {
  set block [smu_block]
  lassign [smu_spine_geometry] east strip channels
  if {[llength $channels] == 0} { smu_fail "east spine: no channel between engines" }

  # leaf buffers in the strip that drive ungated registers; a gated leaf
  # stays behind its gate
  set leaves [smu_spine_leaves $east -1e9 1e9 1e9]
  if {[dict size $leaves] == 0} { smu_fail "east spine: no leaf buffer east of the engines" }

  set root [smu_spine_root [lindex [dict keys $leaves] 0]]
  lassign [smu_inst_center [[smu_spine_driver $root] getInst]] root_x root_y

  # leaves to the nearest channel
  set groups [dict create]
  dict for {name position} $leaves {
    set y [lindex $position 1]
    set best 0
    for {set index 1} {$index < [llength $channels]} {incr index} {
      if {abs([lindex $channels $index] - $y) < abs([lindex $channels $best] - $y)} { set best $index }
    }
    dict lappend groups $best $name
  }

  set ::smu_repeater_pitch $::smu_spine_pitch
  set ::smu_repeater_buffer $::smu_spine_buffer
  dict for {group names} $groups {
    set channel_y [lindex $channels $group]
    set head [smu_new_inst $::smu_spine_buffer clk_east_${group}_head $root_x $root_y]
    set stub [smu_new_net clk_east_${group}_stub]
    [$head findITerm A] connect $root
    [$head findITerm Y] connect $stub
    set tap [smu_spine_chain clk_east_${group} $stub $root_x $root_y $strip $channel_y]
    foreach name $names {
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      $input connect $tap
    }
    puts [format "east spine: branch %d at y %.1f um drives %d leaves" $group $channel_y [llength $names]]
  }
}

# South strip trunk
# The register block's leaves in the south strip were clocked over engine 0
# from the channel above it, through 210 um of wire that read 109 ps at FF
# once routed against far less on the global route (T13), and 22 hold
# endpoints missed by up to 27.5 ps. Their leaves now hang on a repeated
# trunk that runs down the west strip and along the south strip, clusters
# of leaves at most 40 um wide each on a padded branch of its own.
proc smu_south_spine {} {
  set block [smu_block]
  lassign [smu_spine_south_geometry] west bottom south_y
  set east [lindex [smu_spine_geometry] 0]
  set leaves [smu_spine_leaves $west -1e9 $east $bottom]
  if {[dict size $leaves] == 0} { return }
  set root [smu_spine_root [lindex [dict keys $leaves] 0]]
  lassign [smu_inst_center [[smu_spine_driver $root] getInst]] root_x root_y

  # clusters along the strip
  set order [lsort -real -index 1 [lmap name [dict keys $leaves] { list $name [lindex [dict get $leaves $name] 0] }]]
  set clusters {}
  set current {}
  set start 0.0
  foreach item $order {
    lassign $item name x
    if {[llength $current] > 0 && $x - $start > 40.0} {
      lappend clusters $current
      set current {}
    }
    if {[llength $current] == 0} { set start $x }
    lappend current $item
  }
  lappend clusters $current
  set east_x [lindex $order end 1]

  # trunk: west along the channel, down the west strip, east along the south strip
  set trunk_x [expr {$west - 1.5}]
  set points [list [list $root_x $root_y] [list $trunk_x $root_y] [list $trunk_x $south_y] [list $east_x $south_y]]
  set nodes [smu_spine_polyline clk_south $root $points]

  set group 0
  while {[$block findInst clk_east_${group}_head] ne "NULL"} { incr group }
  foreach cluster $clusters {
    set names [lmap item $cluster { lindex $item 0 }]
    set xs [lmap item $cluster { lindex $item 1 }]
    set center [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set best [lindex $nodes 0]
    foreach node $nodes {
      lassign $node nx ny
      lassign $best bx by
      if {abs($ny - $south_y) < 1.0 && (abs($by - $south_y) >= 1.0 || abs($nx - $center) < abs($bx - $center))} {
        set best $node
      }
    }
    lassign $best nx ny node_net
    set head [smu_new_inst $::smu_spine_buffer clk_east_${group}_head $nx $ny]
    set stub [smu_new_net clk_east_${group}_stub]
    [$head findITerm A] connect $node_net
    [$head findITerm Y] connect $stub
    set tap [smu_spine_chain clk_east_${group} $stub $nx $ny $center $south_y]
    foreach name $names {
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      $input connect $tap
    }
    puts [format "south spine: branch %d at x %.1f um drives %d leaves" $group $center [llength $names]]
    incr group
  }
}

# A repeated chain through a list of points, one buffer every
# smu_spine_pitch um; returns each buffer as {x y output_net}
proc smu_spine_polyline {name input points} {
  set nodes {}
  set source $input
  set index 0
  set carry 0.0
  for {set leg 1} {$leg < [llength $points]} {incr leg} {
    lassign [lindex $points [expr {$leg - 1}]] x0 y0
    lassign [lindex $points $leg] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$::smu_spine_pitch - $carry}]
    while {$along <= $length} {
      set fraction [expr {$length > 0 ? $along / $length : 1.0}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set buffer [smu_new_inst $::smu_spine_buffer ${name}_$index $x $y]
      set out [smu_new_net ${name}_${index}_out]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $out
      lappend nodes [list $x $y $out]
      set source $out
      incr index
      set along [expr {$along + $::smu_spine_pitch}]
    }
    set carry [expr {$length - ($along - $::smu_spine_pitch)}]
  }
  lassign [lindex $points end] x y
  set buffer [smu_new_inst $::smu_spine_buffer ${name}_$index $x $y]
  set out [smu_new_net ${name}_${index}_out]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out
  lappend nodes [list $x $y $out]
  return $nodes
}

# Registers that the tree builder hung straight on a branch above the
# leaves get a leaf buffer of their own beside them. In T13 one such
# register 62 um from its BUFx8 read 113 ps of clock slew at TT.
proc smu_spine_lone_registers {} {
  set block [smu_block]
  set serial 0
  foreach inst [$block getInsts] {
    if {![smu_is_flop $inst]} { continue }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [smu_spine_gate_of $clock_pin] ne ""} { continue }
    set driver [smu_spine_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    set branches 0
    foreach load [smu_spine_loads $net] {
      if {[string match BUF* [[[$load getInst] getMaster] getName]]} { incr branches }
    }
    if {$branches == 0} { continue }
    lassign [smu_inst_center $inst] x y
    lassign [smu_inst_center [$driver getInst]] dx dy
    if {abs($x - $dx) + abs($y - $dy) < 15.0} { continue }
    set buffer [smu_new_inst $::smu_spine_pad clk_lone_$serial $x $y]
    set out [smu_new_net clk_lone_${serial}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $clock_pin disconnect
    $clock_pin connect $out
    incr serial
  }
  puts "spine: $serial registers on branches above the leaves given a leaf of their own"
}

# Tree buffers left without loads
proc smu_spine_sweep {} {
  set block [smu_block]
  set removed 1
  set swept 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
      set net [$out getNet]
      if {[llength [smu_spine_loads $net]] > 0 || [llength [$net getBTerms]] > 0} { continue }
      if {[string match spare_* [$inst getName]] || [smu_clock_root [$inst findITerm A]] ne "clk"} { continue }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      incr swept
    }
  }
  puts "spine: $swept clock buffers without loads removed"
}


# A buffer chain along x and then y, one buffer every smu_spine_pitch um
proc smu_spine_chain {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::smu_spine_pitch)))}]
  set dx [expr {abs($x1 - $x0)}]
  set source $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
    }
    set buffer [smu_new_inst $::smu_spine_buffer ${name}_$index $x $y]
    set out [smu_new_net ${name}_${index}_out]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out
    set source $out
  }
  return $source
}

# Late clock gates hoisted up the tree
# On global routing the gated branches came out 68 to 80 ps after the
# registers' mean (T13, all three gates), because the routed wires below the
# gates are longer than the estimate after the tree. A late gate's clock pin
# moves to the net above its driver, one tree buffer earlier, as long as it
# stays late by more than a buffer. The gate balance that follows pads any
# that come out early.
proc smu_gate_hoist {} {
  set block [smu_block]
  for {set round 0} {$round < 3} {incr round} {
    smu_balance_estimate
    set total 0.0
    set count 0
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} { continue }
      set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
      if {$clocks ne "clk"} { continue }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
      set total [expr {$total + $arrival}]
      incr count
      set gate [smu_spine_gate_of [$inst findITerm CLK]]
      if {$gate ne ""} { dict lappend groups [$gate getName] $arrival }
    }
    set mean [expr {$total / $count}]
    set hoisted 0
    dict for {name values} $groups {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {$offset <= 1.5 * $::smu_spine_step} { continue }
      set clock_pin [[$block findInst $name] findITerm CLK]
      set net [$clock_pin getNet]
      set driver [smu_spine_driver $net]
      if {$driver eq ""} { continue }
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if {![string match BUF* [[$buffer getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} { continue }
      set buffer_name [$buffer getName]
      $clock_pin disconnect
      $clock_pin connect [$input getNet]
      if {[llength [smu_spine_loads $net]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      puts [format "gate hoist: round %d, %s %+.1f ps late, above %s" $round $name $offset $buffer_name]
      incr hoisted
    }
    if {$hoisted == 0} { break }
  }
}
