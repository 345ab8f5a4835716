# Procedures of the metal-only ECO: find spares, wire them, route the change
source $::env(SMU_COMMON_DIR)/util.tcl

proc eco_note {text} {
  puts $text
  puts $::eco_report $text
}

# Instances by name, with the backslashes of escaped brackets removed
proc eco_inst {pattern} {
  set found {}
  foreach inst [[smu_block] getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    smu_fail "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco_net {name} {
  set net [[smu_block] findNet $name]
  if {$net eq "NULL"} {
    smu_fail "eco: no net $name"
  }
  return $net
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    smu_fail "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc eco_center {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [smu_inst_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# centre of a pin's shapes, for an instance pin or a port
proc eco_pin_center {term} {
  set box [$term getBBox]
  return [list [smu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Free spares: logic cells named spare_* whose output is open and whose
# inputs all sit on a tie net
proc eco_spares {} {
  set ::eco_pool {}
  set ::eco_used {}
  set ::eco_touched {}
  foreach inst [[smu_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [string match *_flop $name]} { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { set free 0 }
      } elseif {$net eq "NULL" || ![string match *_low [$net getName]]} {
        set free 0
      }
    }
    if {$free} {
      lappend ::eco_pool $inst
    }
  }
  eco_note "eco: [llength $::eco_pool] free logic spares"
}

# Ways to make each function from a spare: master, its input pins in the
# order of the gate's inputs (a pin named twice ties both pins of a pair to
# one input), and a cost in um against the plain cell
set ::eco_forms {
  NAND2 {{NAND2x1_ASAP7_75t_R {A B} 0} {OAI21x1_ASAP7_75t_R {A1 A1 B} 3}}
  NOR2  {{NOR2x1_ASAP7_75t_R {A B} 0} {AOI21x1_ASAP7_75t_R {A1 A1 B} 3}}
  INV   {{INVx1_ASAP7_75t_R {A} 0} {NAND2x1_ASAP7_75t_R {A A} 3} {NOR2x1_ASAP7_75t_R {A A} 3}}
  XOR2  {{XOR2x1_ASAP7_75t_R {A B} 0}}
  XNOR2 {{XNOR2x1_ASAP7_75t_R {A B} 0}}
  AOI21 {{AOI21x1_ASAP7_75t_R {A1 A2 B} 0}}
  OAI21 {{OAI21x1_ASAP7_75t_R {A1 A2 B} 0}}
  BUF   {{BUFx2_ASAP7_75t_R {A} 0}}
}

# One gate from the nearest free spare that can make the function. Its
# inputs leave the tie net, its output drives a new net eco_b_NAME.
proc eco_gate {function name inputs anchor} {
  lassign $anchor ax ay
  set best ""
  set best_cost 1e9
  foreach form [dict get $::eco_forms $function] {
    lassign $form master pins penalty
    foreach inst $::eco_pool {
      if {[[$inst getMaster] getName] ne $master} { continue }
      lassign [smu_inst_center $inst] x y
      set cost [expr {abs($x - $ax) + abs($y - $ay) + $penalty}]
      if {$cost < $best_cost} {
        set best [list $inst $form]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    smu_fail "eco: no free spare makes $function for $name"
  }
  lassign $best inst form
  lassign $form master pins
  set ::eco_pool [lsearch -all -inline -not -exact $::eco_pool $inst]

  switch -- $pins {
    "A1 A1 B" { set wiring [list A1 [lindex $inputs 0] A2 [lindex $inputs 0] B [lindex $inputs 1]] }
    "A A"     { set wiring [list A [lindex $inputs 0] B [lindex $inputs 0]] }
    default   { set wiring [concat {*}[lmap pin $pins net $inputs { list $pin $net }]] }
  }
  set input_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr input_count }
  }
  if {[llength $wiring] / 2 != $input_count} {
    smu_fail "eco: $master has $input_count inputs, wiring $wiring"
  }

  $inst setDoNotTouch 0
  foreach {pin net} $wiring {
    set iterm [$inst findITerm $pin]
    lappend ::eco_touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
  }
  set out [smu_new_net eco_b_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $out }
  }
  $inst setDoNotTouch 1
  lappend ::eco_used $inst
  lassign [smu_inst_center $inst] x y
  eco_note [format "eco: %-12s %-6s %-30s %-20s at %6.2f %6.2f, %5.1f um from its anchor" \
    $name $function [$inst getName] $master $x $y [expr {abs($x - $ax) + abs($y - $ay)}]]
  return $out
}

# A register pin leaves its net for another; the old net keeps its other pins.
proc eco_move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend ::eco_touched $old }
  lappend ::eco_touched $net
  $iterm disconnect
  $iterm connect $net
}

# whether a clock net comes from the port through buffers and inverters only
proc eco_ungated {net port} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The free spare flop nearest to a point whose clock runs ungated from the port
proc eco_flop {point port} {
  lassign $point px py
  set flop ""
  set flop_distance 1e9
  foreach inst [[smu_block] getInsts] {
    if {![string match spare_g*_flop [$inst getName]]} { continue }
    if {![string match *_low [[eco_pin_net $inst D] getName]]} { continue }
    if {![eco_ungated [eco_pin_net $inst CLK] $port]} { continue }
    lassign [smu_inst_center $inst] fx fy
    set distance [expr {abs($fx - $px) + abs($fy - $py)}]
    if {$distance < $flop_distance} {
      set flop $inst
      set flop_distance $distance
    }
  }
  if {$flop eq ""} {
    smu_fail "eco: no free spare flop on the ungated $port"
  }
  eco_note [format "eco: flop %s on %s, %.1f um from %.1f %.1f" [$flop getName] \
    [[eco_pin_net $flop CLK] getName] $flop_distance $px $py]
  return $flop
}

# Routing: the global router's listener starts before the edits, and every
# touched net loses its wires before the incremental global and the
# detailed route.
proc eco_routed {} {
  foreach net [[smu_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

proc eco_route {drc_report} {
  set new_nets {}
  foreach net [[smu_block] getNets] {
    if {[string match eco_b_* [$net getName]]} { lappend new_nets $net }
  }
  set reroute [lsort -unique [concat $::eco_touched $new_nets]]
  eco_note "eco: [llength $::eco_used] spares used, [llength $reroute] nets to route, [llength $new_nets] of them new"
  if {!$::eco_is_routed} {
    eco_note "eco: the start database has no routing; timing from placement"
    estimate_parasitics -placement
    return
  }
  foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # A first look at the patched paths before the long detailed route
  if {[info exists ::env(SMU_ECO_GLOBAL_ONLY)] && $::env(SMU_ECO_GLOBAL_ONLY)} {
    eco_note "eco: timing from global routing, detailed routing left out"
    estimate_parasitics -global_routing
    return
  }
  set route_args {}
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  detailed_route -output_drc $drc_report {*}$route_args -verbose 1
  if {![design_is_routed]} {
    smu_fail "eco: nets left unrouted"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc eco_slack {label paths} {
  if {[llength $paths] == 0} {
    smu_fail "eco: no timing path for $label"
  }
  set slack [get_property [lindex $paths 0] slack]
  eco_note [format "eco: %s, slack %.1f ps" $label $slack]
  return $slack
}
