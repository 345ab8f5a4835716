# Early clock branch for hardened blocks
# Each block's clk pin gets its own pair of buffers from the clock port: one
# beside the port and one beside the pin. The pair is then padded with
# buffers until the block's registers, at the pin's arrival plus the block's
# own insertion delay from its Liberty view, meet the mean arrival of the
# top's registers. If the blocks come out late even without padding, the
# padding goes ahead of the top's tree instead.
source $::env(SMU_COMMON_DIR)/util.tcl

set ::smu_branch_buffer BUFx12_ASAP7_75t_L
set ::smu_delay_buffer BUFx4_ASAP7_75t_L
set ::smu_branch_tolerance 8.0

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

proc smu_early_branch {} {
  set block [smu_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {[smu_um [$core xMin]] + 1.0}]
  set port_y [smu_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set ::smu_pad_serial 0

  # the pair of buffers for each block
  set branches {}
  foreach entry $::smu_early_clocks {
    lassign $entry inst_name -
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {[smu_um [$pin_box xMin]] - 4.0}]
    set pin_y [smu_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set name [string map {/ _} $inst_name]
    set root [smu_new_inst $::smu_branch_buffer clk_early_${name}_root $port_x $port_y]
    set wire [smu_new_net clk_early_${name}_wire]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $wire
    set leaf [smu_new_inst $::smu_branch_buffer clk_early_${name}_leaf $pin_x $pin_y]
    set leaf_net [smu_new_net clk_early_${name}]
    [$leaf findITerm A] connect $wire
    [$leaf findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    lappend branches [list $inst_name $wire]
  }

  set insertion [smu_block_insertion $::env(SMU_ENGINE_ABSTRACT)/smu_engine_slow.lib]
  puts [format "early branch: block insertion %.1f ps from its slow view" $insertion]

  # Pad, measure and pad again: a buffer's delay depends on where it lands.
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set top [smu_register_arrival]
    set late 0.0
    set offsets {}
    foreach branch $branches {
      lassign $branch inst_name wire
      set arrival [smu_pin_arrival $inst_name/clk]
      set offset [expr {$arrival + $insertion - $top}]
      lappend offsets $offset
      set late [expr {max($late, $offset)}]
      puts [format "early branch: round %d %s pin %.1f registers %.1f top %.1f offset %+.1f ps" \
        $round $inst_name $arrival [expr {$arrival + $insertion}] $top $offset]
    }
    if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $::smu_branch_tolerance} {
      break
    }
    if {$late > $::smu_branch_tolerance} {
      # blocks late: delay the top's tree by the latest block's lead
      set count [expr {max(1, int(round($late / 20.0)))}]
      set tree_loads [lmap iterm [$port_net getITerms] {
        if {[string match clk_early_* [[$iterm getInst] getName]]} { continue }
        set iterm
      }]
      set tree_net [smu_new_net clk_tree_entry_$round]
      foreach iterm $tree_loads {
        $iterm disconnect
        $iterm connect $tree_net
      }
      set pad [smu_new_inst $::smu_delay_buffer clk_tree_pad_$round $port_x $port_y]
      [$pad findITerm A] connect $port_net
      [$pad findITerm Y] connect $tree_net
      smu_pad_net $tree_net [expr {$count - 1}] clk_tree_pad_${round}_chain [expr {$port_x + 1.0}] $port_y
      puts "early branch: $count buffers ahead of the top's tree"
      continue
    }
    foreach branch $branches offset $offsets {
      lassign $branch inst_name wire
      if {$offset >= -$::smu_branch_tolerance} { continue }
      set count [expr {max(1, int(round(-$offset / 20.0)))}]
      smu_pad_net $wire $count clk_early_pad [expr {$port_x + 2.0}] $port_y
      puts "early branch: $count buffers on the branch of $inst_name"
    }
  }
}

if {[llength $::smu_early_clocks] > 0} {
  smu_early_branch
}
