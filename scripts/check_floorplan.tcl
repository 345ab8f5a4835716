# Floorplan and scan checks on a placed or later database
source $::env(SMU_ROOT)/flow/common/util.tcl

set level $::env(SMU_LEVEL)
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

# flow settings of the level
set settings {}
foreach file {config.mk layout.mk} {
  set handle [open $::env(SMU_ROOT)/flow/$level/$file]
  foreach text [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $text -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}

# Targets
# Utilization is judged at placement, before the tree, hold buffers and the
# last repairs. The engine's band is 48 to 60% there, which ends near the 56%
# target once the 8 to 24% growth to routing is in, and 50 to 64% later. The
# top's core follows the engine column, so its strips are thinly filled and
# only the upper bound and a floor against oversized strips are held.
set stage_limits [dict create smu_engine {0.48 0.60 0.50 0.64} smu_top {0.15 0.60 0.18 0.64}]
set max_layer [dict create smu_engine M6 smu_top M7]
set west_only [dict create smu_engine {in_* gb_* st_* ctl_* scan_in* scan_en} smu_top {drn_* clk rst_n scan_en}]
set east_only [dict create smu_engine {out_* scan_out* spare_out} smu_top {wb_*}]
set south_only [dict create smu_engine {} smu_top {reg_*}]
set north_only [dict create smu_engine {} smu_top {}]
set halo 1.0

set die [$block getDieArea]
set die_width [smu_um [$die dx]]
set die_height [smu_um [$die dy]]
set core [$block getCoreArea]

# Utilization
lassign [dict get $stage_limits $level] place_low place_high late_low late_high
set db_name [file tail $::env(SMU_DB)]
if {[string match 3_* $db_name] || [string match *place* $db_name]} {
  set low $place_low
  set high $place_high
} else {
  set low $late_low
  set high $late_high
}
set area [smu_utilization]
set utilization [dict get $area utilization]
set text [format "utilization %.1f%% (cells %.0f um2 over %.0f um2 of core less macros), band %.0f to %.0f%%" \
  [expr {100 * $utilization}] [dict get $area cells] [expr {[dict get $area core] - [dict get $area macros]}] \
  [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} { fail $text } else { pass $text }

# Macros: inside the core, apart, off the placement grid of nothing, with
# their keep-out clear of standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    lappend cells $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
set dbu [smu_dbu]
set margin [expr {round($halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set cbox [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cbox xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$cbox xMax] &&
        [$cbox yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$cbox yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] inside the ${halo} um keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "[llength $macros] macros inside the core, apart, keep-outs of $halo um clear"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# Macro orientation
proc pin_edge_x {inst} {
  # x of the macro edge that carries its signal pins (the master's left edge)
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [smu_um [$box xMax]]
  }
  return [smu_um [$box xMin]]
}
if {$level eq "smu_engine"} {
  set banks [smu_insts_of_master fakeram_256x64]
  set orients [lsort [lmap inst $banks { $inst getOrient }]]
  if {[llength $banks] != 4 || $orients ne {MY MY R0 R0}} {
    fail "row banks: [llength $banks] with orientations $orients, want two MY and two R0"
  } else {
    # each MY bank faces an R0 bank across its channel
    set paired 0
    foreach left $banks {
      if {[$left getOrient] ne "MY"} { continue }
      foreach right $banks {
        if {[$right getOrient] ne "R0"} { continue }
        set gap [expr {[pin_edge_x $right] - [pin_edge_x $left]}]
        if {$gap > 4.0 && $gap < 20.0 && [[$left getBBox] yMin] == [[$right getBBox] yMin]} {
          incr paired
        }
      }
    }
    if {$paired == 2} {
      pass "row banks in two mirrored pairs, pin edges facing their channels"
    } else {
      fail "row banks: $paired pairs with pin edges facing a channel, want 2"
    }
    set top_edge [smu_um [$core yMax]]
    foreach bank $banks {
      if {abs([smu_um [[$bank getBBox] yMax]] - $top_edge) > 2.0} {
        fail "row bank [$bank getName] is not on the north edge"
      }
    }
  }
  foreach rf [smu_insts_of_master fakeregfile_64x64] {
    pass "register file [$rf getName] [$rf getOrient]"
  }
} else {
  set engines [smu_insts_of_master smu_engine]
  set orients [lsort -unique [lmap inst $engines { $inst getOrient }]]
  if {[llength $engines] != 4 || [llength $orients] != 1} {
    fail "engines: [llength $engines] with orientations $orients, want 4 alike"
  } else {
    set boxes [lsort -integer -index 1 [lmap inst $engines {
      set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box yMax]
    }]]
    set xs [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    if {[llength $xs] != 1} { fail "engines not in one column" }
    for {set index 1} {$index < 4} {incr index} {
      set channel [smu_um [expr {[lindex $boxes $index 1] - [lindex $boxes [expr {$index - 1}] 2]}]]
      if {$channel > 10.0 || $channel < 0} {
        fail [format "channel of %.2f um between engines %d and %d" $channel [expr {$index - 1}] $index]
      }
    }
    pass "engines in one column, $orients"
  }
  set engine_left [expr {[llength $engines] ? [smu_um [[[lindex $engines 0] getBBox] xMin]] : 0}]
  foreach ram [smu_insts_of_master fakeram_256x128] {
    # pins face east towards the engines
    if {[$ram getOrient] ni {MY R180}} {
      fail "gamma/beta macro [$ram getName] is [$ram getOrient], its pins do not face the engines"
    } elseif {[pin_edge_x $ram] > $engine_left} {
      fail "gamma/beta macro [$ram getName] is not west of the engines"
    }
  }
}

# Pin sides
proc pin_side {bterm} {
  global die_width die_height
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x0 [smu_um [$box xMin]]
    set y0 [smu_um [$box yMin]]
    set x1 [smu_um [$box xMax]]
    set y1 [smu_um [$box yMax]]
    if {$x0 <= 0.001} { lappend sides west } \
    elseif {$x1 >= $die_width - 0.001} { lappend sides east } \
    elseif {$y0 <= 0.001} { lappend sides south } \
    elseif {$y1 >= $die_height - 0.001} { lappend sides north } \
    else { lappend sides inside }
  }
  return [lsort -unique $sides]
}
set wrong 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set want ""
  foreach {edge rules} [list west $west_only east $east_only south $south_only north $north_only] {
    foreach pattern [dict get $rules $level] {
      if {[string match $pattern $name]} { set want $edge }
    }
  }
  if {$side eq ""} {
    fail "pin $name is not placed"
    incr wrong
    continue
  }
  if {$want ne "" && $side ne $want} {
    fail "pin $name on the $side edge, want $want"
    incr wrong
  }
  incr counted
}
if {$level eq "smu_top"} {
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $die_height / 3 || $y > 2 * $die_height / 3} {
      fail [format "pin %s at %.1f um is off the middle third of the west edge" $name $y]
      incr wrong
    }
  }
}
# Scan pins of the top: engine k's chains 4k to 4k+3 enter on the west edge
# and leave on the east edge within the engine's rows, the top's own chains
# 16 to 18 stay on the west edge and chain 19 on the south edge.
if {$level eq "smu_top"} {
  set engine_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smu_engine"} {
      regexp {(\d+)$} [$inst getName] -> index
      set box [$inst getBBox]
      dict set engine_rows $index [list [smu_um [$box yMin]] [smu_um [$box yMax]]]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} { continue }
    set side [pin_side $bterm]
    if {$chain < 16} {
      set want [expr {$direction eq "in" ? "west" : "east"}]
      set engine [expr {$chain / 4}]
      if {![dict exists $engine_rows $engine]} {
        fail "pin $name: no engine u_engine$engine placed"
        incr wrong
        continue
      }
      lassign [dict get $engine_rows $engine] low high
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set y [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y < $low || $y > $high} {
        fail [format "pin %s at %.1f um is outside engine %d's rows (%.1f to %.1f um)" $name $y $engine $low $high]
        incr wrong
      }
    } elseif {$chain < 19} {
      set want west
    } else {
      set want south
    }
    if {$side ne $want} {
      fail "pin $name on the $side edge, want $want"
      incr wrong
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[pin_side $bterm] eq "north"} {
    fail "pin [$bterm getName] on the north edge, which carries no port"
    incr wrong
  }
}
if {$wrong == 0} { pass "$counted signal pins on their edges" }

# Routing layers
set limit [dict get $max_layer $level]
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne $limit} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], want $limit"
}
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} { fail "$high_pins signal pin shapes above $limit" }
if {[dict keys $supply_layers] ne [list $limit]} {
  fail "supply pins on [dict keys $supply_layers], want $limit"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} { continue }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $limit_level} { incr high_wires }
  }
}
if {$high_wires} { fail "$high_wires signal wire shapes above $limit" }
if {$high_pins == 0 && $high_wires == 0 && [dict keys $supply_layers] eq [list $limit]} {
  pass "signals up to $limit, supply pins on $limit"
}

# Scan chains
# The next flop's SI on a net, looking through the buffers that repair put in
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} { continue }
      set found [next_scan_input $output [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $name [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

set plan [dict get $settings SMU_SCAN_PLAN]
set sync_first [dict get $settings SMU_SYNC_FIRST]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set chain_count 0
dict for {clock chains} $plan {
  foreach chain_id $chains {
    set port [$block findBTerm "scan_in\[$chain_id\]"]
    if {$port eq "NULL"} { fail "no port scan_in\[$chain_id\]"; continue }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set visited {}
    while {$net ne "NULL"} {
      set iterm [next_scan_input $net 16]
      if {$iterm eq ""} { break }
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]]} { break }
      dict set visited [$inst getName] 1
      incr length
      dict set clocks [smu_clock_root [$inst findITerm CLK]] 1
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    set ends_at_port [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain_id\]" 16]}]
    if {$length == 0} {
      fail "chain $chain_id: not stitched"
      continue
    }
    incr chain_count
    incr on_chains $length
    if {!$ends_at_port} { fail "chain $chain_id: does not reach scan_out\[$chain_id\]" }
    # A chain ends on its scan_out pin's side of the die: its last flop lies
    # within half the die's width (or height, for a pin on the south edge)
    # of the pin, so that no chain's last wire crosses the die.
    set out_port [$block findBTerm "scan_out\[$chain_id\]"]
    if {$out_port ne "NULL" && [llength [$out_port getBPins]]} {
      set box [[lindex [$out_port getBPins] 0] getBBox]
      set px [smu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set py [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      lassign [smu_inst_center $last] lx ly
      set side [pin_side $out_port]
      if {$side in {west east}} {
        set apart [expr {abs($lx - $px)}]
        set bound [expr {$die_width / 2.0}]
      } else {
        set apart [expr {abs($ly - $py)}]
        set bound [expr {$die_height / 2.0}]
      }
      if {$apart > $bound} {
        fail [format "chain %d ends at %s (%.1f %.1f um), %.1f um across from its scan_out pin on the %s edge" \
          $chain_id [$last getName] $lx $ly $apart $side]
      }
    }
    if {[dict keys $clocks] ne [list $clock]} {
      fail "chain $chain_id: clocks [dict keys $clocks], want $clock only"
    }
    foreach pattern $sync_first {
      if {[string match $pattern [$last getName]]} {
        fail "chain $chain_id ends on a synchronizer's first stage [$last getName]"
      }
    }
    puts [format "      chain %2d on %-8s %5d flops" $chain_id $clock $length]
  }
}
set planned [llength [concat {*}[dict values $plan]]]
if {$chain_count != $planned} {
  fail "$chain_count of $planned chains stitched"
} elseif {$on_chains != $scan_flops} {
  fail "$on_chains scan flops on chains, [expr {$scan_flops - $on_chains}] of $scan_flops off them"
} else {
  pass "$chain_count chains, every one of $scan_flops scan flops on one, each on a single clock"
}

if {$failures} {
  puts "check_floorplan: $level FAILED with $failures violations"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
