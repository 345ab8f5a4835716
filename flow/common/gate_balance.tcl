# Clock-gate branches balanced after the tree
# The tree builder balances the clock gates' inputs against the ungated
# registers coarsely. In run E10 the registers behind one pass-2 stage gate
# arrived 26 ps after those of the next stage, on the engine's worst path. Each
# gate's registers are brought to the mean arrival of all registers: a gate
# that is early gets delay buffers at its clock input, and one that is late
# loses a buffer that drives only that gate. The target is the mean before
# any change, and a gate moves only when it is off by more than 0.7 of a
# buffer's delay, so that the rounds converge.
# A move also trades setup between the paths that the gate's registers launch
# and those they capture. In E12 the requantizer's control gate was padded by
# two buffers (55 ps), and the emit select launched there missed sign-off by
# 26.6 ps. So a gate is padded only as far as the worst slack it launches
# stays at or above both the worst slack it captures after the move and
# smu_balance_keep, and shortened on the same rule the other way round.
source $::env(SMU_COMMON_DIR)/util.tcl

set ::smu_balance_buffer BUFx4_ASAP7_75t_L
set ::smu_balance_step 20.0
set ::smu_balance_keep 50.0
# Rounds of the gate balance; a caller whose parasitics go stale with each
# change (the top's fix stage, on the routed SPEF) sets one.
if {![info exists ::smu_balance_rounds]} { set ::smu_balance_rounds 4 }
# gates that the balance changed, by name
set ::smu_balance_changed {}

# Parasitics for the balance: the placement estimate, unless a script sourced
# before this one defines its own (flow/common/balance_route.tcl).
if {[info commands smu_balance_estimate] eq ""} {
  proc smu_balance_estimate {} { estimate_parasitics -placement }
  proc smu_balance_finish {} {}
}

proc smu_slack_value {value} {
  if {![string is double -strict $value] || $value > 1e6} { return 1e6 }
  return $value
}

# the clock gate that a register's clock pin hangs under, or an empty string
proc smu_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc smu_gate_offsets {} {
  set groups {}
  set ::smu_gate_slacks {}
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$clocks ne "clk"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
    set total [expr {$total + $arrival}]
    incr count
    set gate [smu_gate_above [$inst findITerm CLK]]
    if {$gate ne ""} {
      set name [$gate getName]
      dict lappend groups $name $arrival
      # worst setup slack launched (outputs) and captured (D) by the register
      set launch 1e6
      set capture 1e6
      foreach reg_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set direction [get_property $reg_pin direction]
        if {$direction eq "output"} {
          set launch [expr {min($launch, [smu_slack_value [get_property $reg_pin slack_max]])}]
        } elseif {[get_property $reg_pin lib_pin_name] eq "D"} {
          set capture [expr {min($capture, [smu_slack_value [get_property $reg_pin slack_max]])}]
        }
      }
      if {[dict exists $::smu_gate_slacks $name]} {
        lassign [dict get $::smu_gate_slacks $name] old_launch old_capture
        set launch [expr {min($launch, $old_launch)}]
        set capture [expr {min($capture, $old_capture)}]
      }
      dict set ::smu_gate_slacks $name [list $launch $capture]
    }
  }
  if {$count == 0} { smu_fail "gate balance: no register on clk" }
  set mean [expr {$total / $count}]
  set offsets {}
  dict for {name values} $groups {
    dict set offsets $name [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  }
  return [list $mean $offsets]
}

proc smu_gate_balance {} {
  set block [smu_block]
  set serial 0
  set target ""
  for {set round 0} {$round < $::smu_balance_rounds} {incr round} {
    smu_balance_estimate
    lassign [smu_gate_offsets] mean offsets
    if {$target eq ""} { set target $mean }
    set ::smu_balance_target $target
    dict for {name offset} $offsets {
      dict set offsets $name [expr {$offset + $mean - $target}]
    }
    set early 0
    set late 0
    set held 0
    set worst 0.0
    dict for {name offset} $offsets {
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $::smu_balance_step * 0.7} { continue }
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      lassign [dict get $::smu_gate_slacks $name] launch capture
      set step $::smu_balance_step
      if {$offset < -$::smu_balance_step * 0.7} {
        set count [expr {max(1, int(round(-$offset / $::smu_balance_step)))}]
        while {$count > 0 && $launch - $count * $step < min($capture + $count * $step, $::smu_balance_keep)} {
          incr count -1
        }
        if {$count == 0} {
          puts [format "gate balance: %s held (launches at %.1f ps, captures at %.1f ps)" $name $launch $capture]
          incr held
          continue
        }
        lassign [smu_inst_center $gate] x y
        set source $net
        for {set index 0} {$index < $count} {incr index} {
          while {[$block findInst clk_gate_pad_$serial] ne "NULL"} { incr serial }
          set buffer [smu_new_inst $::smu_balance_buffer clk_gate_pad_$serial $x $y]
          set out [smu_new_net clk_gate_pad_${serial}_out]
          incr serial
          [$buffer findITerm A] connect $source
          [$buffer findITerm Y] connect $out
          set source $out
        }
        $clock_pin disconnect
        $clock_pin connect $source
        lappend ::smu_balance_changed $name
        incr early
      } elseif {$offset > $::smu_balance_step * 0.7} {
        if {$capture - $step < min($launch + $step, $::smu_balance_keep)} {
          puts [format "gate balance: %s held (launches at %.1f ps, captures at %.1f ps)" $name $launch $capture]
          incr held
          continue
        }
        # the buffer ahead of the gate, if it drives the gate alone
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2} { continue }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
        set upstream [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lappend ::smu_balance_changed $name
        incr late
      }
    }
    puts [format "gate balance: round %d, register mean %.1f ps (target %.1f), worst gate %.1f ps off, %d padded, %d shortened, %d held for setup" \
      $round $mean $target $worst $early $late $held]
    if {$early == 0 && $late == 0} { break }
  }
}

# Early leaves lifted to the same target, where SMU_LEAF_BALANCE asks for it
# A leaf buffer whose registers arrive early by more than 0.7 of a buffer's
# delay gets delay buffers at its input. Late leaves stay as they are, so the
# spread shrinks from below. In the top's trial tree the writeback registers
# in the thin east strip spread over 158 ps at FF, 127 ps of hold to repair.
# A leaf under a gate that the balance changed in this session is left as it
# is where the caller's parasitics do not follow the change
# (::smu_balance_skip_changed): its arrival would be read without the wire
# into the gate's new first buffer.
# With SMU_LEAF_SETUP_GUARD (the 1.2 GHz grade's top), a leaf is padded only as
# far as the worst slack its registers launch stays at or above both the
# worst they capture after the move and smu_balance_keep, the gate balance's
# rule. Without it, as in the released top, a pad of 54.4 ps on the drain's
# count leaf (clk_leaf_pad_142) left T17's worst path at +2.5 ps.
proc smu_leaf_balance {target} {
  set block [smu_block]
  smu_balance_estimate
  set guard [expr {[info exists ::env(SMU_LEAF_SETUP_GUARD)] && $::env(SMU_LEAF_SETUP_GUARD)}]
  set leaves {}
  set slacks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$clocks ne "clk"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
    if {[info exists ::smu_balance_skip_changed] && $::smu_balance_skip_changed} {
      set gate [smu_gate_above [$inst findITerm CLK]]
      if {$gate ne "" && [$gate getName] in $::smu_balance_changed} { continue }
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $arrival
    if {$guard} {
      set launch 1e6
      set capture 1e6
      if {[dict exists $slacks [$net getName]]} {
        lassign [dict get $slacks [$net getName]] launch capture
      }
      foreach reg_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set direction [get_property $reg_pin direction]
        if {$direction eq "output"} {
          set launch [expr {min($launch, [smu_slack_value [get_property $reg_pin slack_max]])}]
        } elseif {[get_property $reg_pin lib_pin_name] eq "D"} {
          set capture [expr {min($capture, [smu_slack_value [get_property $reg_pin slack_max]])}]
        }
      }
      dict set slacks [$net getName] [list $launch $capture]
    }
  }
  set padded 0
  set held 0
  set serial 0
  dict for {net_name values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$mean - $target}]
    if {$offset >= -$::smu_balance_step * 0.7} { continue }
    set net [$block findNet $net_name]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { continue }
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
    if {$input eq "NULL"} { continue }
    set count [expr {max(1, int(round(-$offset / $::smu_balance_step)))}]
    if {$guard} {
      lassign [dict get $slacks $net_name] launch capture
      set step $::smu_balance_step
      while {$count > 0 && $launch - $count * $step < min($capture + $count * $step, $::smu_balance_keep)} {
        incr count -1
      }
      if {$count == 0} {
        puts [format "leaf balance: %s held (launches at %.1f ps, captures at %.1f ps)" $net_name $launch $capture]
        incr held
        continue
      }
    }
    lassign [smu_inst_center $leaf] x y
    set source [$input getNet]
    for {set index 0} {$index < $count} {incr index} {
      while {[$block findInst clk_leaf_pad_$serial] ne "NULL"} { incr serial }
      set buffer [smu_new_inst $::smu_balance_buffer clk_leaf_pad_$serial $x $y]
      set out [smu_new_net clk_leaf_pad_${serial}_out]
      incr serial
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $out
      set source $out
    }
    $input disconnect
    $input connect $source
    incr padded
  }
  if {$guard} {
    puts [format "leaf balance: %d of %d leaves padded towards %.1f ps, %d held for setup" $padded [dict size $leaves] $target $held]
  } else {
    puts [format "leaf balance: %d of %d leaves padded towards %.1f ps" $padded [dict size $leaves] $target]
  }
}

smu_gate_balance
if {[info exists ::env(SMU_LEAF_BALANCE)] && $::env(SMU_LEAF_BALANCE)} {
  smu_leaf_balance $::smu_balance_target
}
smu_balance_finish
