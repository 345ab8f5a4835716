# Engines' early branches balanced again on the first global route
# (1.2 GHz grade)
# flow/common/early_branch.tcl pads each engine's branch after the tree, on
# placement parasitics, until the engine's registers (the clk pin's arrival
# plus the insertion of its slow view) meet the mean of the top's registers.
# The top's tree then crosses the engine column, whose engines block M1 to M6,
# and on the first global route of a trial of the grade's top the top's
# registers came out about 110 ps later than on the placement estimate while
# the branches, which run up the west strip, stayed nearly as they were. The
# repair at global routing then read setup -118.9 ps into the engines' scan
# and data inputs and hold -164.6 ps from their outputs into the writeback
# registers. Here each branch gets delay buffers at its head near the port
# (or loses those the early branch gave it) until its engine's registers are
# back within the tolerance of the top's, on global-route parasitics, with
# the estimate and routing of flow/common/balance_route.tcl.
# Sourced by flow/smu_top/grade_1200/pre_global_route.tcl after the gate and
# leaf balance, which move the top's mean.

# early_branch.tcl builds nothing when no pin is held for a branch; its
# procedures and settings are used here.
set ::smu_early_clocks {}
source $::env(SMU_COMMON_DIR)/early_branch.tcl

set ::smu_branch_rounds 4

# the pads of the early branch ahead of the repeater chain, in order from the
# branch's root
proc smu_branch_pads {stub} {
  set pads {}
  set net $stub
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_early_pad_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [llength [$net getITerms]] != 2} { break }
    lappend pads $next
    set net [[$next findITerm Y] getNet]
  }
  return $pads
}

# takes the last pad of a branch out: its loads go back on its input's net
proc smu_branch_unpad {pad} {
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
}

proc smu_branch_route_balance {} {
  set block [smu_block]
  set port [$block findBTerm clk]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {[smu_um [$core xMin]] + 2.0}]
  set port_y [smu_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set insertion [smu_block_insertion $::env(SMU_ENGINE_ABSTRACT)/smu_engine_slow.lib]
  set branches {}
  foreach inst [smu_insts_of_master smu_engine] {
    set name [$inst getName]
    set stub [$block findNet clk_early_[string map {/ _} $name]_stub]
    if {$stub eq "NULL"} { smu_fail "branch balance: no early branch for $name" }
    lappend branches [list $name $stub]
  }
  # new pads are numbered after every pad of the tree and the branches
  set ::smu_pad_serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(?:early|tree)_pad_(?:\d+_)?(\d+)$} [$inst getName] -> serial]} {
      set ::smu_pad_serial [expr {max($::smu_pad_serial, $serial + 1)}]
    }
  }
  # a BUFx4 pad gave 25 to 28 ps at SS on the trial's placement estimate;
  # the step is learnt again from the first round
  set step 26.0
  set before {}
  for {set round 0} {$round < $::smu_branch_rounds} {incr round} {
    smu_balance_estimate
    set top [smu_register_arrival]
    set changed 0
    set offsets {}
    foreach branch $branches {
      lassign $branch name stub
      set arrival [expr {[smu_pin_arrival $name/clk] + $insertion}]
      set offset [expr {$arrival - $top}]
      dict set offsets $name $offset
      set pads [smu_branch_pads $stub]
      dict set before $name [llength $pads]
      # a branch moves when it is off by more than 0.6 of a pad, so that the
      # rounds do not swing one pad either way (the trial's first version
      # moved at 8 ps with pads of 26 ps and ended 16 ps off)
      set limit [expr {max($::smu_branch_tolerance, 0.6 * $step)}]
      if {$offset < -$limit} {
        set count [expr {max(1, int(round(-$offset / $step)))}]
        smu_pad_net $stub $count clk_early_pad $port_x $port_y
        puts [format "branch balance: round %d, %s %+.1f ps against the top's %.1f ps, %d pads added" \
          $round $name $offset $top $count]
        incr changed
      } elseif {$offset > $limit && [llength $pads] > 0} {
        set count [expr {min([llength $pads], max(1, int(round($offset / $step))))}]
        foreach pad [lrange [lreverse $pads] 0 [expr {$count - 1}]] {
          smu_branch_unpad $pad
        }
        puts [format "branch balance: round %d, %s %+.1f ps against the top's %.1f ps, %d pads taken out" \
          $round $name $offset $top $count]
        incr changed
      } else {
        puts [format "branch balance: round %d, %s %+.1f ps against the top's %.1f ps" $round $name $offset $top]
      }
    }
    if {$changed == 0} { break }
    if {$round == 0} {
      smu_balance_estimate
      set top_after [smu_register_arrival]
      set steps {}
      foreach branch $branches {
        lassign $branch name stub
        set delta [expr {[smu_pin_arrival $name/clk] + $insertion - $top_after - [dict get $offsets $name]}]
        set moved [expr {[llength [smu_branch_pads $stub]] - [dict get $before $name]}]
        if {$moved != 0 && $delta / $moved > 5.0} { lappend steps [expr {$delta / $moved}] }
      }
      if {[llength $steps] > 0} { set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] }
      puts [format "branch balance: a pad gives %.1f ps" $step]
    }
  }
  smu_balance_estimate
  set top [smu_register_arrival]
  foreach branch $branches {
    lassign $branch name stub
    puts [format "branch balance: final %s registers %.1f ps, top registers %.1f ps (%+.1f), %d pads" $name \
      [expr {[smu_pin_arrival $name/clk] + $insertion}] $top \
      [expr {[smu_pin_arrival $name/clk] + $insertion - $top}] [llength [smu_branch_pads $stub]]]
  }
}
