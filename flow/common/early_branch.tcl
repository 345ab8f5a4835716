# Early clock branch for hardened blocks
# Each block's clk pin gets its own branch from the clock port: a buffer
# beside the port and repeaters every 40 um to the pin. The branch is then
# padded with buffers until the block's registers, at the pin's arrival plus
# the block's own insertion delay from its Liberty view, meet the mean arrival
# of the top's registers. Blocks that come out late even on bare branches
# delay the top's tree instead, by the latest block's lead.
source $::env(SMU_COMMON_DIR)/util.tcl

set ::smu_branch_buffer BUFx12_ASAP7_75t_L
set ::smu_delay_buffer BUFx4_ASAP7_75t_L
set ::smu_branch_tolerance 8.0
set ::smu_repeater_pitch 60.0
set ::smu_repeater_buffer BUFx16f_ASAP7_75t_L
set ::smu_pad_step 20.0

# mean of the rising min and max clock_tree_path values of a block's view
proc smu_block_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value]} {
      smu_fail "early branch: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc smu_pin_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    smu_fail "early branch: no clock arrival at $pin_name"
  }
  return $arrival
}

# mean arrival over the top's own registers on clk
proc smu_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$clocks ne "clk"} { continue }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { smu_fail "early branch: no register on clk" }
  return [expr {$total / $count}]
}

# n buffers in a row ahead of the pins now on net, placed at x y
proc smu_pad_net {net count prefix x y} {
  if {$count <= 0} { return }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }]
  set source $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [smu_new_inst $::smu_delay_buffer ${prefix}_$::smu_pad_serial $x $y]
    set out [smu_new_net ${prefix}_${::smu_pad_serial}_out]
    incr ::smu_pad_serial
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out
    set source $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

# a buffer chain from x0 y0 to x1 y1, one buffer every smu_repeater_pitch
# um; returns the chain's output net
proc smu_repeater_chain {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(2, int(ceil($length / $::smu_repeater_pitch)) + 1)}]
  set source $input
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$index / double($count - 1)}]
    # along x first, then y, as a router would go
    set along [expr {$fraction * $length}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
    }
    set buffer [smu_new_inst $::smu_repeater_buffer ${name}_$index $x $y]
    set out [smu_new_net ${name}_${index}_out]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out
    set source $out
  }
  return $source
}

# arrivals: the blocks' registers (pin plus insertion) and the top's registers
proc smu_branch_arrivals {branches insertion} {
  estimate_parasitics -placement
  set top [smu_register_arrival]
  set blocks {}
  foreach branch $branches {
    lassign $branch inst_name -
    dict set blocks $inst_name [expr {[smu_pin_arrival $inst_name/clk] + $insertion}]
  }
  return [list $top $blocks]
}

proc smu_early_branch {} {
  set block [smu_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {[smu_um [$core xMin]] + 1.0}]
  set port_y [smu_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set ::smu_pad_serial 0

  # A repeated branch from the port to each block's clock pin, with a short
  # stub for padding at its start.
  set branches {}
  foreach entry $::smu_early_clocks {
    lassign $entry inst_name -
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {[smu_um [$pin_box xMin]] - 3.0}]
    set pin_y [smu_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set name clk_early_[string map {/ _} $inst_name]
    set root [smu_new_inst $::smu_branch_buffer ${name}_root $port_x $port_y]
    set stub [smu_new_net ${name}_stub]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $stub
    set end [smu_repeater_chain $name $stub [expr {$port_x + 2.0}] $port_y $pin_x $pin_y]
    $pin connect $end
    lappend branches [list $inst_name $stub]
  }

  set insertion [smu_block_insertion $::env(SMU_ENGINE_ABSTRACT)/smu_engine_slow.lib]
  puts [format "early branch: block insertion %.1f ps from its slow view" $insertion]

  lassign [smu_branch_arrivals $branches $insertion] top blocks
  dict for {name arrival} $blocks {
    puts [format "early branch: %s registers %.1f ps, top registers %.1f ps" $name $arrival $top]
  }

  # Blocks late even on their bare branches: delay the top's tree to the
  # latest of them, in rounds that undershoot, since a buffer's delay
  # depends on its load.
  set tree_net ""
  for {set round 0} {$round < 4} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $blocks]]
    set need [expr {$latest - $top}]
    if {$need <= $::smu_branch_tolerance} { break }
    if {$tree_net eq ""} {
      set tree_loads [lmap iterm [$port_net getITerms] {
        if {[string match clk_early_* [[$iterm getInst] getName]]} { continue }
        set iterm
      }]
      set tree_net [smu_new_net clk_tree_entry]
      foreach iterm $tree_loads {
        $iterm disconnect
        $iterm connect $tree_net
      }
      set pad [smu_new_inst $::smu_delay_buffer clk_tree_pad $port_x $port_y]
      [$pad findITerm A] connect $port_net
      [$pad findITerm Y] connect $tree_net
      set count 0
    } else {
      set count [expr {max(1, int($need / 25.0))}]
      smu_pad_net $tree_net $count clk_tree_pad_$round [expr {$port_x + 1.0}] $port_y
    }
    lassign [smu_branch_arrivals $branches $insertion] top blocks
    puts [format "early branch: tree round %d, %d more buffers, top registers %.1f ps, latest block %.1f ps" \
      $round [expr {$count + ($count == 0)}] $top $latest]
  }

  # Each block's branch padded up to the top's registers, again with the
  # delay of one buffer learned first.
  for {set round 0} {$round < 3} {incr round} {
    lassign [smu_branch_arrivals $branches $insertion] top blocks
    set changed 0
    foreach branch $branches {
      lassign $branch inst_name stub
      set offset [expr {[dict get $blocks $inst_name] - $top}]
      puts [format "early branch: round %d %s offset %+.1f ps" $round $inst_name $offset]
      if {$offset >= -$::smu_branch_tolerance} { continue }
      set count [expr {$round == 0 ? 1 : int(round(-$offset / $::smu_pad_step))}]
      if {$count < 1} { continue }
      smu_pad_net $stub $count clk_early_pad [expr {$port_x + 2.0}] $port_y
      incr changed
    }
    if {$round == 0} {
      # learn a padding buffer's delay from the first round
      lassign [smu_branch_arrivals $branches $insertion] after_top after_blocks
      set steps {}
      foreach branch $branches {
        lassign $branch inst_name -
        set before [dict get $blocks $inst_name]
        set delta [expr {[dict get $after_blocks $inst_name] - $before}]
        if {$delta > 2.0} { lappend steps $delta }
      }
      if {[llength $steps] > 0} {
        set ::smu_pad_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
      }
      puts [format "early branch: a padding buffer gives %.1f ps" $::smu_pad_step]
      continue
    }
    if {$changed == 0} { break }
  }
  lassign [smu_branch_arrivals $branches $insertion] top blocks
  dict for {name arrival} $blocks {
    puts [format "early branch: final %s registers %.1f ps, top registers %.1f ps (%+.1f)" \
      $name $arrival $top [expr {$arrival - $top}]]
  }
}

if {[llength $::smu_early_clocks] > 0} {
  smu_early_branch
}
