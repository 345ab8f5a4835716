# Scan stitch by location
# SMU_SCAN_PLAN pairs each clock port with its chain numbers. The scan flops
# of a clock are cut into bands by height, one band a chain, and each band is
# walked in columns from west to east (or out and back, below). Ports get
# their own buffers, because every switching port must have one.
source $::env(SMU_COMMON_DIR)/util.tcl

proc smu_scan_order {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [smu_inst_center $inst] x y
    set col [expr {int($x / $column)}]
    set along [expr {$col % 2 ? -$y : $y}]
    lappend keyed [list $col $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered { lindex $item 2 }]
}

# A chain whose two pins stand on the same edge goes out and comes back:
# the southern half of its band is walked from west to east, the northern
# half from east to west, so that it ends by its scan_out pin on the west
# edge. SMU_SCAN_RETURN names such chains.
proc smu_scan_order_return {flops column} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [smu_inst_center $inst] 1] $inst]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  set out [smu_scan_order [lrange $sorted 0 [expr {$half - 1}]] $column]
  set back [lreverse [smu_scan_order [lrange $sorted $half end] $column]]
  return [concat $out $back]
}

# No chain may end on the first stage of a synchronizer: move it inward.
proc smu_scan_fix_tail {chain} {
  set patterns $::env(SMU_SYNC_FIRST)
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set first_stage 1 }
    }
    if {!$first_stage} { break }
  }
  if {$index != $last} {
    set tail [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $tail
  }
  return $chain
}

proc smu_scan_port_buffer {name input_net output_net x y} {
  set buffer [smu_new_inst BUFx2_ASAP7_75t_R $name $x $y]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc smu_scan_stitch {} {
  set block [smu_block]
  set plan $::env(SMU_SCAN_PLAN)

  # scan flops by clock port
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} { continue }
    set root [smu_clock_root [$inst findITerm CLK]]
    dict lappend by_clock $root $inst
  }
  foreach root [dict keys $by_clock] {
    if {![dict exists $plan $root]} {
      smu_fail "scan stitch: [llength [dict get $by_clock $root]] scan flops on clock '$root', which has no chain"
    }
  }

  set report {}
  dict for {clock chains} $plan {
    if {![dict exists $by_clock $clock]} {
      smu_fail "scan stitch: no scan flop on $clock"
    }
    set flops [dict get $by_clock $clock]
    set count [llength $chains]

    # bands by height
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [lindex [smu_inst_center $inst] 1] $inst]
    }
    set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]

    foreach chain_id $chains {
      set band [lrange $sorted 0 [expr {$size - 1}]]
      set sorted [lrange $sorted $size end]
      set in_port [$block findBTerm "scan_in\[$chain_id\]"]
      set out_port [$block findBTerm "scan_out\[$chain_id\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        smu_fail "scan stitch: no scan_in/scan_out\[$chain_id\] port"
      }

      set returns {}
      if {[info exists ::env(SMU_SCAN_RETURN)]} { set returns $::env(SMU_SCAN_RETURN) }
      if {$chain_id in $returns} {
        set chain [smu_scan_fix_tail [smu_scan_order_return $band 6.0]]
      } else {
        set chain [smu_scan_fix_tail [smu_scan_order $band 6.0]]
      }

      # scan_in port, buffer, first flop
      set port_net [$in_port getNet]
      set first [lindex $chain 0]
      lassign [smu_inst_center $first] x y
      set net [smu_new_net "scan_in_${chain_id}_buffered"]
      smu_scan_port_buffer "scan_in_${chain_id}_buffer" $port_net $net $x $y
      [$first findITerm SI] connect $net

      set previous $first
      foreach inst [lrange $chain 1 end] {
        [$inst findITerm SI] connect [smu_output_net $previous QN]
        set previous $inst
      }

      # last flop, buffer, scan_out port; the RTL's tie cell goes
      set old_net [$out_port getNet]
      $out_port disconnect
      if {$old_net ne "NULL"} {
        set others [llength [$old_net getBTerms]]
        foreach iterm [$old_net getITerms] {
          set owner [$iterm getInst]
          if {[string match {TIE*} [[$owner getMaster] getName]] && [llength [$old_net getITerms]] == 1 && $others == 0} {
            odb::dbInst_destroy $owner
          }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
      set out_name "scan_out\[$chain_id\]"
      if {[$block findNet $out_name] ne "NULL"} {
        set out_name "scan_out_${chain_id}_port"
      }
      set out_net [smu_new_net $out_name]
      $out_port connect $out_net
      lassign [smu_inst_center $previous] x y
      smu_scan_port_buffer "scan_out_${chain_id}_buffer" [smu_output_net $previous QN] $out_net $x $y

      lappend report [list $chain_id $clock [llength $chain] [$first getName] [$previous getName]]
    }
    if {[llength $sorted]} {
      smu_fail "scan stitch: [llength $sorted] flops on $clock left over"
    }
  }

  foreach line $report {
    lassign $line chain_id clock length first last
    puts [format "scan chain %2d on %-8s %5d flops  %s ... %s" $chain_id $clock $length $first $last]
  }
  return $report
}

smu_scan_stitch
