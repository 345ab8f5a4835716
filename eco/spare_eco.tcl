# Procedures of the metal-only ECO: find spares, wire them, route the change
source $::env(SMU_COMMON_DIR)/util.tcl

# The B stepping routes on access points that keep M1 as in the base. The
# top's fix stage on the base routes with the router's own pin access.
set ::eco_keep_m1 [expr {[info exists ::env(SMU_ECO_KEEP_M1)] && $::env(SMU_ECO_KEEP_M1)}]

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

# A net that holds only a spare's output pin and the landing wire that the
# base gave it (flow/common/landings.tcl)
proc eco_landing_net {net} {
  if {$net eq "NULL" || ![string match land_* [$net getName]]} { return 0 }
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

# Free spares: logic cells named spare_* whose output is open or on its
# landing net and whose inputs all sit on a tie net
proc eco_spares {} {
  set ::eco_pool {}
  set ::eco_used {}
  set ::eco_moved {}
  set ::eco_touched {}
  # On a base with landings, a spare whose output found no room for one
  # stays unused, since wiring it would add a V1 via.
  set landed 0
  foreach net [[smu_block] getNets] {
    if {[string match land_* [$net getName]]} { set landed 1; break }
  }
  foreach inst [[smu_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [string match *_flop $name]} { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ![eco_landing_net $net]} { set free 0 }
        if {$net eq "NULL" && $landed} { set free 0 }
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
    if {![$iterm isOutputSignal]} { continue }
    # the landing net keeps its wire until the route, so that the new net
    # finds the output's V1 via there
    if {[$iterm getNet] ne "NULL"} {
      lappend ::eco_touched [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $out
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
  lappend ::eco_moved $inst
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

# Routing
proc eco_routed {} {
  foreach net [[smu_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# Patches of a wire (RECT entries), as {layer x1 y1 x2 y2}. The decoder gives
# their layer and the last point before them, the raw entries their offsets.
proc eco_wire_patches {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} { lappend raw $index }
  }
  if {[llength $raw] == 0} { return {} }
  set decoder $::eco_decoder
  odb::dbWireDecoder_begin $decoder $wire
  set point -1
  set patches {}
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != 12} {
    switch -- $opcode {
      4 - 5 { set point [odb::dbWireDecoder_getJunctionId $decoder] }
      8 {
        set index [lindex $raw [llength $patches]]
        lassign [$wire getCoord $point] x y
        lappend patches [list [odb::dbWireDecoder_getLayer $decoder] \
          [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      }
    }
  }
  if {[llength $patches] != [llength $raw]} {
    smu_fail "eco: [[$wire getNet] getName] has [llength $raw] patches, decoded [llength $patches]"
  }
  return $patches
}

# Hold every routed net outside the ECO. Its wire is set aside and its
# shapes stand as special wiring, which the detailed router neither rips up
# nor routes.
proc eco_hold {reroute} {
  set skip [dict create]
  foreach net $reroute { dict set skip $net 1 }
  set ::eco_decoder [odb::dbWireDecoder]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  set ::eco_kept_insts [dict create]
  foreach net [[smu_block] getNets] {
    if {[dict exists $skip $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set patches [eco_wire_patches $wire]
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $special $via [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    foreach patch $patches {
      odb::dbSBox_create $special {*}$patch NONE
      incr shapes
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    # The router stops on the guides of a special net (DRT-0218), and it
    # crashes while writing the access points of a special net's instance
    # pins, so those leave the net until the route is done. Ports stay, since
    # it crashes on a port without a net as well.
    $net clearGuides
    set terms [$net getITerms]
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term $terms {
      set inst [$term getInst]
      if {[$inst isDoNotTouch]} {
        dict set ::eco_kept_insts $inst 1
        $inst setDoNotTouch 0
      }
      $term disconnect
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special $guides $terms $net_kept]
  }
  eco_note "eco: [llength $held] nets held as special wiring ($shapes shapes)"
  return $held
}

proc eco_release {held} {
  foreach item $held {
    lassign $item net wire special guides terms net_kept
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    foreach term $terms {
      $term connect $net
    }
    $net setDoNotTouch $net_kept
    foreach guide_item $guides {
      lassign $guide_item layer via_layer box congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  foreach inst [dict keys $::eco_kept_insts] {
    $inst setDoNotTouch 1
  }
}

# Parts of rectangle a outside rectangle b
proc eco_rect_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} { return [list $a] }
  set parts {}
  if {$ay1 < $by1} { lappend parts [list $ax1 $ay1 $ax2 $by1] }
  if {$by2 < $ay2} { lappend parts [list $ax1 $by2 $ax2 $ay2] }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$ax1 < $bx1} { lappend parts [list $ax1 $y1 $bx1 $y2] }
  if {$bx2 < $ax2} { lappend parts [list $bx2 $y1 $ax2 $y2] }
  return $parts
}

proc eco_covered {box rects} {
  set rest [list $box]
  foreach rect $rects {
    set rest [concat {*}[lmap part $rest { eco_rect_minus $part $rect }]]
    if {[llength $rest] == 0} { return 1 }
  }
  return 0
}

proc eco_pin_m1 {iterm} {
  set rects {}
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] ne "M1"} { continue }
    set rect [lindex $geometry end]
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $rects
}

# V1 vias of a wire, as {x y pad via} with the via's M1 pad
proc eco_v1_vias {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set vias {}
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} { continue }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ne "M1"} { continue }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set x [$point x]
      set y [$point y]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M1"} { continue }
        lappend vias [list $x $y [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $via]
      }
    }
  }
  return $vias
}

# Instance pins of the nets to route, as {iterm rects}
proc eco_route_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set rects [eco_pin_m1 $iterm]
      if {[llength $rects]} { lappend pins [list $iterm $rects] }
    }
  }
  return $pins
}

# Old V1 vias of the nets to route whose M1 pad reaches past the pin, as
# {iterm x y pad}. The base router often lands at the end of a pin bar, and
# the pad then sticks out by half its height. Unless a via comes back at the
# same place, on whatever net now holds the pin, M1 changes there.
proc eco_landings {nets pins} {
  set landings {}
  set total 0
  set lost 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    foreach via [eco_v1_vias $wire] {
      lassign $via x y pad
      incr total
      set found ""
      foreach item $pins {
        lassign $item iterm rects
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            set found $item
            break
          }
        }
        if {$found ne ""} { break }
      }
      if {$found eq ""} {
        incr lost
        eco_note [format "eco:   old V1 via of %s at %.3f %.3f lands on no pin that is routed again" \
          [$net getName] [smu_um $x] [smu_um $y]]
        continue
      }
      lassign $found iterm rects
      if {![eco_covered $pad $rects]} {
        lappend landings [list $iterm $x $y $pad]
      }
    }
  }
  eco_note "eco: $total old V1 vias on the nets to route, [llength $landings] of them past their pin, $lost on no routed pin"
  return $landings
}

# M1 that the route changed: new V1 pads outside the pins of their net, and
# old landings that did not come back
proc eco_m1_changes {nets landings} {
  set old [dict create]
  foreach landing $landings {
    lassign $landing iterm x y pad
    dict set old [list $x $y $pad] $iterm
  }
  set changes {}
  set back [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set rects {}
    foreach iterm [$net getITerms] { lappend rects {*}[eco_pin_m1 $iterm] }
    foreach via [eco_v1_vias $wire] {
      lassign $via x y pad
      set key [list $x $y $pad]
      if {[dict exists $old $key]} {
        dict set back $key 1
        continue
      }
      if {![eco_covered $pad $rects]} {
        lappend changes [list [$net getName] "new V1 pad past its pin" $pad]
      }
    }
  }
  dict for {via iterm} $old {
    if {![dict exists $back $via]} {
      lassign $via x y pad
      lappend changes [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" "old landing gone" $pad]
    }
  }
  eco_note "eco: [dict size $back] of [dict size $old] old landings came back, [llength $changes] M1 changes"
  foreach change $changes {
    lassign $change name kind pad
    lassign $pad x1 y1 x2 y2
    eco_note [format "eco:   %s, %s, M1 %.3f %.3f to %.3f %.3f" $name $kind \
      [smu_um $x1] [smu_um $y1] [smu_um $x2] [smu_um $y2]]
  }
  return [llength $changes]
}

# Pin access
# The router lands on any access point of a pin's class, which instances of
# one master and orientation share, and takes its V1 pad where the point
# lies. So every instance with a pin to route gets a class of its own, with
# one point on each such pin: the pin's old V1 via where it had one, and
# otherwise a point whose pad stays inside the pin. The route then runs with
# -no_pin_access.

# dbAccessPoint_create is overloaded, and SWIG checks its uint32_t index as a
# pointer but converts it as an integer. A command named after the index
# passes both, because SWIG asks a command for its pointer.
proc eco_index {value} {
  if {[info commands ::$value] eq ""} {
    proc ::$value {args} { return _0000000000000000_p_uint32_t }
  }
  return $value
}

# Shapes of a pin on a layer, as {x1 y1 x2 y2}
proc eco_pin_layer {iterm layer} {
  set rects {}
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] ne $layer} { continue }
    set rect [lindex $geometry end]
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $rects
}

# V2 vias of a wire, as {x y via}
proc eco_m2_vias {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set vias {}
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} { continue }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ne "M2"} { continue }
      set point [odb::dbWirePathShape_point_get $path_shape]
      lappend vias [list [$point x] [$point y] $via]
    }
  }
  return $vias
}

proc eco_m2_via {} {
  set tech [ord::get_db_tech]
  foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "M2"} { return $via }
  }
  smu_fail "eco: no via from M2"
}

proc eco_m1_via {} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[[$via getBottomLayer] getName] eq "M1"} { return $via }
  }
  smu_fail "eco: no via from M1"
}

proc eco_via_pad {via x y} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M1"} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

# Points on a pin whose pad stays inside it, nearest to x y first: on the
# centre line of a bar at least as wide as the pad, on M2 tracks and half
# tracks
proc eco_inner_points {rects via x y} {
  set tech [ord::get_db_tech]
  set tracks [[[smu_block] findTrackGrid [$tech findLayer M2]] getGridY]
  set first [lindex $tracks 0]
  set step [expr {([lindex $tracks 1] - $first) / 2}]
  set pad [eco_via_pad $via 0 0]
  set width [expr {[lindex $pad 2] - [lindex $pad 0]}]
  set points {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 < $width} { continue }
    set px [expr {($x1 + $x2) / 2}]
    for {set py [expr {$first + (($y1 - $first + $step - 1) / $step) * $step}]} {$py <= $y2} {incr py $step} {
      if {[eco_covered [eco_via_pad $via $px $py] $rects]} {
        lappend points [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
      }
    }
  }
  return [lmap point [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $points]]] {
    lrange $point 1 2
  }]
}

# Access points for each pin on M1 of the nets, as {iterm points kind} with
# points {layer x y via directions}, taken before their wires go. A pin
# with an old V1 via gets that one point (kind past where its pad reaches
# past the pin, else old). A pin without one gets every point whose pad
# stays inside it, after its own preferred point, and the router picks one.
proc eco_access_plan {nets} {
  set tech [ord::get_db_tech]
  set m1_via [eco_m1_via]
  set pins [eco_route_pins $nets]
  set old [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    foreach via [eco_v1_vias $wire] {
      lassign $via x y pad def
      foreach item $pins {
        lassign $item iterm rects
        set on 0
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} { set on 1 }
        }
        if {!$on} { continue }
        # of two old vias on a pin, keep the one whose pad is past the pin
        if {![dict exists $old $iterm] || ![eco_covered $pad $rects]} {
          dict set old $iterm [list M1 $x $y $def UP]
        }
        break
      }
    }
  }

  # A pin with an M2 shape of its own (XOR2 and XNOR2 inputs, some flop
  # pins) holds its V1 inside the cell, and the base route landed on its M2
  # through a V2 via or an M2 wire. Such a pin without an old V1 via keeps to
  # M2: its old V2 via, else its preferred point where that is on M2, else
  # the middle of its M2 shape.
  set old_m2 [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    foreach via [eco_m2_vias $wire] {
      lassign $via x y def
      foreach item $pins {
        lassign $item iterm
        foreach rect [eco_pin_layer $iterm M2] {
          lassign $rect x1 y1 x2 y2
          if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            dict set old_m2 $iterm [list M2 $x $y $def UP]
          }
        }
      }
    }
  }

  set plan {}
  set counts [dict create past 0 old 0 kept 0 inner 0 m2 0]
  foreach item $pins {
    lassign $item iterm rects
    set points {}
    set access [lindex [$iterm getPrefAccessPoints] 0]
    set m2_rects [eco_pin_layer $iterm M2]
    if {![dict exists $old $iterm] && [llength $m2_rects]} {
      if {[dict exists $old_m2 $iterm]} {
        set point [dict get $old_m2 $iterm]
      } elseif {$access ne "" && [[$access getLayer] getName] eq "M2"} {
        lassign [[$iterm getInst] getLocation] ix iy
        lassign [$access getPoint] x y
        set directions {}
        foreach direction {NORTH SOUTH EAST WEST UP DOWN} {
          if {[$access hasAccess $direction]} { lappend directions $direction }
        }
        set point [list M2 [expr {$ix + $x}] [expr {$iy + $y}] [eco_m2_via] $directions]
      } else {
        lassign [lindex $m2_rects 0] x1 y1 x2 y2
        set point [list M2 [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [eco_m2_via] {EAST WEST UP}]
      }
      lappend plan [list $iterm [list $point] m2]
      dict incr counts m2
      continue
    }
    if {[dict exists $old $iterm]} {
      # a pin lands on its old via and nowhere else, so that V1 and M1 stay
      set point [dict get $old $iterm]
      lassign $point - x y
      set kind [expr {[eco_covered [eco_via_pad [lindex $point 3] $x $y] $rects] ? "old" : "past"}]
      lappend plan [list $iterm [list $point] $kind]
      dict incr counts $kind
      continue
    } elseif {$access eq ""} {
      lassign [lindex $rects 0] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
    } else {
      lassign [[$iterm getInst] getLocation] ix iy
      lassign [$access getPoint] x y
      set x [expr {$ix + $x}]
      set y [expr {$iy + $y}]
      set layer [[$access getLayer] getName]
      set directions {}
      foreach direction {NORTH SOUTH EAST WEST UP DOWN} {
        if {[$access hasAccess $direction]} { lappend directions $direction }
      }
      if {$layer ne "M1"} {
        set up ""
        foreach via [$tech getVias] {
          if {[[$via getBottomLayer] getName] eq $layer} { set up $via }
        }
        lappend points [list $layer $x $y $up $directions]
      } elseif {[eco_covered [eco_via_pad $m1_via $x $y] $rects]} {
        lappend points [list M1 $x $y $m1_via UP]
      }
    }
    set kind [expr {[dict exists $old $iterm] ? "old" : [llength $points] ? "kept" : "inner"}]
    foreach point [eco_inner_points $rects $m1_via $x $y] {
      lassign $point px py
      if {[llength $points] && $px == [lindex $points 0 1] && $py == [lindex $points 0 2]} { continue }
      lappend points [list M1 $px $py $m1_via UP]
    }
    if {[llength $points] == 0} {
      smu_fail "eco: no V1 pad fits inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend plan [list $iterm $points $kind]
    dict incr counts $kind
  }
  eco_note "eco: [llength $plan] pins on M1 to route: [dict get $counts past] on their old V1 via past\
    the pin, [dict get $counts old] on their old via inside it, [dict get $counts m2] on their own M2,\
    [dict get $counts kept] from their own point and [dict get $counts inner] from other points inside\
    the pin"
  return $plan
}

# A net left with one pin, such as a tie net whose spares are all used,
# is not routed, and its wires would go with their V1 via. The net keeps the
# via on a short M2 stub instead, so that V1 stays as in the base:
# the M2 segment that the via stood on, or else 40 nm along the track, which
# meets M2's minimum area. The stubs are listed as {net x y via ends}.
proc eco_stubs {nets} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set stubs {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getBTerms]]} { continue }
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { lappend iterms $iterm }
    }
    if {[llength $iterms] != 1} { continue }
    set rects [eco_pin_m1 [lindex $iterms 0]]
    set landing ""
    foreach via [eco_v1_vias $wire] {
      lassign $via x y pad
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
          set landing $via
        }
      }
    }
    if {$landing eq ""} { continue }
    lassign $landing x y pad via
    set m2 [$via getTopLayer]
    set width [$m2 getWidth]
    set segment [list [expr {$x - 20}] [expr {$y - $width / 2}] [expr {$x + 20}] [expr {$y + $width / 2}]]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $m2} { continue }
        if {[$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
          set segment [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # ends of the segment's centre line
    lassign $segment x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      set half [expr {($y2 - $y1) / 2}]
      set ends [list [expr {$x1 + $half}] $y [expr {$x2 - $half}] $y]
    } else {
      set half [expr {($x2 - $x1) / 2}]
      set ends [list $x [expr {$y1 + $half}] $x [expr {$y2 - $half}]]
    }
    lappend stubs [list $net $x $y $via $ends]
  }
  return $stubs
}

# The incremental global route drops the wires of every net it was told of,
# so the stubs are written after it.
proc eco_stub_wires {stubs} {
  set m1 [[ord::get_db_tech] findLayer M1]
  foreach stub $stubs {
    lassign $stub net x y via ends
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$via getTopLayer] ROUTED
    $encoder addPoint {*}[lrange $ends 0 1]
    $encoder addPoint {*}[lrange $ends 2 3]
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    $encoder end
    eco_note [format "eco: %s keeps its V1 via at %.3f %.3f on M2 from %.3f %.3f to %.3f %.3f" \
      [$net getName] [smu_um $x] [smu_um $y] {*}[lmap value $ends { smu_um $value }]]
  }
}

# Classes above every index in use, so that the flow's own stay as they are.
# Every other pin of the master that has access points gets an unused class
# too, so that its list of classes reaches the new ones.
proc eco_access_set {plan} {
  set block [smu_block]
  set tech [ord::get_db_tech]
  set undo [dict create aps [dict create] insts {} iterms {}]
  set top 0
  set has_points [dict create]
  foreach access [$block getAccessPoints] {
    dict set undo aps $access 1
    if {[$access getMPin] ne "NULL"} { dict set has_points [$access getMPin] 1 }
  }
  foreach inst [$block getInsts] {
    set top [expr {max($top, [$inst getPinAccessIdx])}]
  }
  set next [dict create]
  set class [dict create]
  set created 0
  foreach item $plan {
    lassign $item iterm points
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![dict exists $class $inst]} {
      set index [expr {[dict exists $next $master] ? [dict get $next $master] : $top + 1}]
      dict set next $master [expr {$index + 1}]
      dict set class $inst $index
      dict lappend undo insts [list $inst [$inst getPinAccessIdx]]
      $inst setPinAccessIdx $index
    }
    dict lappend undo iterms [list $iterm [$iterm getPrefAccessPoints]]
    lassign [$inst getLocation] ix iy
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] != 1} {
      smu_fail "eco: [$master getName]/[[$iterm getMTerm] getName] has [llength $mpins] pins"
    }
    set mpin [lindex $mpins 0]
    set preferred ""
    foreach point $points {
      lassign $point layer x y via directions
      set access [odb::dbAccessPoint_create $block $mpin [eco_index [dict get $class $inst]]]
      $access setPoint [odb::new_Point [expr {$x - $ix}] [expr {$y - $iy}]]
      $access setLayer [$tech findLayer $layer]
      foreach direction $directions {
        $access setAccess 1 $direction
      }
      if {"UP" in $directions} {
        $access addTechVia 1 $via
      }
      if {$preferred eq ""} { set preferred $access }
      incr created
    }
    $iterm setAccessPoint $mpin $preferred
    dict set has_points $mpin 1
  }
  dict for {master index} $next {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        if {![dict exists $has_points $mpin]} { continue }
        set access [odb::dbAccessPoint_create $block $mpin [eco_index $index]]
        $access setLayer [$tech findLayer M1]
      }
    }
  }
  eco_note "eco: [dict size $class] instances in classes of their own from index [expr {$top + 1}],\
    $created access points"
  return $undo
}

# The flow's classes and preferred points come back, and the access points
# of instance pins created since go. The router writes the ports' points
# again, and those stay.
proc eco_access_restore {undo} {
  foreach item [dict get $undo insts] {
    lassign $item inst index
    $inst setPinAccessIdx $index
  }
  foreach item [dict get $undo iterms] {
    lassign $item iterm points
    $iterm clearPrefAccessPoints
    foreach access $points {
      $iterm setAccessPoint [$access getMPin] $access
    }
  }
  set kept [dict get $undo aps]
  set dropped 0
  foreach access [[smu_block] getAccessPoints] {
    if {[$access getMPin] ne "NULL" && ![dict exists $kept $access]} {
      odb::dbAccessPoint_destroy $access
      incr dropped
    }
  }
  return $dropped
}

# Signal nets named in a detailed-route violation report
proc eco_drc_nets {report} {
  set nets {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} { continue }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [[smu_block] findNet $name]
      if {$net eq "NULL"} { set net [[smu_block] findNet [string map {\\/ /} $name]] }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
      lappend nets $net
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Router violations left on routed nets, one a line as {layer net x1 y1 x2 y2}
# in um, for the next pass to route those nets again with the box blocked
proc eco_violation_list {nets report file} {
  set routed [lmap net $nets { $net getName }]
  set lines {}
  set names {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    # Violations against the pass's own blockages go with them.
    if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
      set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
      if {[string match *obstruction* $sources]} { set names {} }
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    foreach name $names {
      set net [[smu_block] findNet $name]
      if {$net eq "NULL"} { set net [[smu_block] findNet [string map {\\/ /} $name]] }
      if {$net ne "NULL" && [$net getName] in $routed} {
        lappend lines [list $layer [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
  close $channel
  set lines [lsort -unique $lines]
  set channel [open $file w]
  foreach line $lines { puts $channel $line }
  close $channel
  eco_note "eco: [llength $lines] router violations on routed nets listed for another pass"
}

# A violation's box grown by a spacing on each side, as an obstruction on its
# layer
proc eco_violation_blockage {violation} {
  lassign $violation layer - x1 y1 x2 y2
  set grow 0.020
  set dbu [smu_dbu]
  return [odb::dbObstruction_create [smu_block] [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($x1 - $grow) * $dbu)}] [expr {round(($y1 - $grow) * $dbu)}] \
    [expr {round(($x2 + $grow) * $dbu)}] [expr {round(($y2 + $grow) * $dbu)}]]
}

proc eco_drc_count {report} {
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Corner spacing of the deck (M2.S.6, M3.S.6)
set ::eco_corner_layers {M2 M3}
set ::eco_corner_um 0.020

# Metal of a net on some layers, as {layer x1 y1 x2 y2}: wire segments, via
# pads, patches, special wiring and pins
proc eco_net_rects {net layers} {
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend rects {*}[eco_via_rects $via [$point x] [$point y] $layers]
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach patch [eco_wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      if {[$layer getName] in $layers} { lappend rects [list [$layer getName] $x1 $y1 $x2 $y2] }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend rects {*}[eco_via_rects $via {*}[$box getViaXY] $layers]
      } elseif {[[$box getTechLayer] getName] in $layers} {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in $layers} {
        lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          lappend rects [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $rects
}

proc eco_via_rects {via x y layers} {
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] ni $layers} { continue }
    lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $rects
}

# Whether the corner x y of a net's metal is convex and open towards ux uy:
# no rect of the net fills the unit square beside the corner on the far side
# or on either flank.
proc eco_open_corner {rects x y ux uy} {
  foreach {sx sy} [list $ux $uy $ux [expr {-$uy}] [expr {-$ux}] $uy] {
    set qx [expr {$sx > 0 ? $x : $x - 1}]
    set qy [expr {$sy > 0 ? $y : $y - 1}]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $qx && $x2 >= $qx + 1 && $y1 <= $qy && $y2 >= $qy + 1} { return 0 }
    }
  }
  return 1
}

# Corner-to-corner spacings of the nets against any other metal, as {layer
# net other x y distance corner other_corner direction}. The point x y (um)
# lies between the corners, and the direction points from the net's corner
# to the other's. The rule holds between convex corners whose edges do not
# face each other.
proc eco_corners {nets} {
  set layers $::eco_corner_layers
  set spacing [expr {round($::eco_corner_um * [smu_dbu])}]
  set cell [expr {[smu_dbu] / 2}]
  set ::eco_decoder [odb::dbWireDecoder]
  array set bucket {}
  array set rects_of {}
  set shapes {}
  set mine [dict create]
  foreach net $nets {
    dict set mine $net 1
    foreach rect [eco_net_rects $net $layers] {
      lassign $rect layer x1 y1 x2 y2
      lappend rects_of($net,$layer) [lrange $rect 1 end]
      set id [llength $shapes]
      lappend shapes [list $net {*}$rect]
      for {set ix [expr {($x1 - $spacing) / $cell}]} {$ix <= ($x2 + $spacing) / $cell} {incr ix} {
        for {set iy [expr {($y1 - $spacing) / $cell}]} {$iy <= ($y2 + $spacing) / $cell} {incr iy} {
          lappend bucket($layer,$ix,$iy) $id
        }
      }
    }
  }

  set found [dict create]
  foreach other [[smu_block] getNets] {
    set other_rects [eco_net_rects $other $layers]
    if {[llength $other_rects] == 0} { continue }
    array unset own
    foreach rect $other_rects {
      lappend own([lindex $rect 0]) [lrange $rect 1 end]
    }
    foreach rect $other_rects {
      lassign $rect layer bx1 by1 bx2 by2
      set seen [dict create]
      for {set ix [expr {$bx1 / $cell}]} {$ix <= $bx2 / $cell} {incr ix} {
        for {set iy [expr {$by1 / $cell}]} {$iy <= $by2 / $cell} {incr iy} {
          if {![info exists bucket($layer,$ix,$iy)]} { continue }
          foreach id $bucket($layer,$ix,$iy) { dict set seen $id 1 }
        }
      }
      foreach id [dict keys $seen] {
        lassign [lindex $shapes $id] net - ax1 ay1 ax2 ay2
        if {$net eq $other} { continue }
        set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$dx < 0 || $dy < 0 || $dx * $dx + $dy * $dy >= $spacing * $spacing} { continue }
        set ux [expr {$bx1 >= $ax2 ? 1 : -1}]
        set uy [expr {$by1 >= $ay2 ? 1 : -1}]
        set x [expr {$ux > 0 ? $ax2 : $ax1}]
        set y [expr {$uy > 0 ? $ay2 : $ay1}]
        set other_x [expr {$ux > 0 ? $bx1 : $bx2}]
        set other_y [expr {$uy > 0 ? $by1 : $by2}]
        if {![eco_open_corner $rects_of($net,$layer) $x $y $ux $uy]} { continue }
        if {![eco_open_corner $own($layer) $other_x $other_y [expr {-$ux}] [expr {-$uy}]]} { continue }
        # a pair of two ECO nets is found from both sides
        set names [list [$net getName] [$other getName]]
        if {[dict exists $mine $other] && [string compare {*}$names] > 0} {
          set names [lreverse $names]
          lassign [list $other_x $other_y $x $y [expr {-$ux}] [expr {-$uy}]] x y other_x other_y ux uy
        }
        dict set found [list $layer {*}$names $x $y $other_x $other_y $ux $uy] \
          [expr {sqrt($dx * $dx + $dy * $dy) / [smu_dbu]}]
      }
    }
  }

  set corners {}
  dict for {key distance} $found {
    lassign $key layer name other_name x y other_x other_y ux uy
    lappend corners [list $layer $name $other_name [smu_um [expr {($x + $other_x) / 2.0}]] \
      [smu_um [expr {($y + $other_y) / 2.0}]] $distance $x $y $other_x $other_y $ux $uy]
  }
  return [lsort -index 1 [lsort -real -index 3 [lsort -real -index 4 $corners]]]
}

# A blockage over the rule's reach beyond the other net's corner, towards
# the net that is routed again. It also keeps out wires that would pass the
# corner legally, which costs little for a few nets.
proc eco_corner_blockage {corner} {
  lassign $corner layer - - - - - - - other_x other_y ux uy
  set reach [expr {round($::eco_corner_um * [smu_dbu])}]
  set x [expr {$other_x - $ux * $reach}]
  set y [expr {$other_y - $uy * $reach}]
  return [odb::dbObstruction_create [smu_block] [[ord::get_db_tech] findLayer $layer] \
    [expr {min($x, $other_x)}] [expr {min($y, $other_y)}] [expr {max($x, $other_x)}] [expr {max($y, $other_y)}]]
}

# The global router's listener starts before the edits, and every touched
# net loses its wires before the incremental global route. A plain detailed
# route after that works on the whole block and moves untouched nets (on E12
# it did not converge), so everything else is held while the touched nets
# are routed.
proc eco_route {stem} {
  # Nets of earlier fixes on the base keep the prefix and their wires.
  set new_nets {}
  foreach net [[smu_block] getNets] {
    if {[string match eco_b_* [$net getName]] && [$net getWire] eq "NULL"} { lappend new_nets $net }
  }
  # by name, since the handles' order follows memory addresses
  set reroute [lmap item [lsort -unique -index 0 [lmap net [concat $::eco_touched $new_nets] {
    list [$net getName] $net
  }]] { lindex $item 1 }]
  eco_note "eco: [llength $::eco_used] spares used, [llength $reroute] nets to route, [llength $new_nets] of them new"
  file delete ${stem}_corners.txt ${stem}_blocked.txt ${stem}_violations.txt ${stem}_violations_blocked.txt
  if {!$::eco_is_routed} {
    eco_note "eco: the start database has no routing; timing from placement"
    estimate_parasitics -placement
    return
  }
  set pins [eco_route_pins $reroute]
  set landings [eco_landings $reroute $pins]
  set plan {}
  set stubs {}
  if {$::eco_keep_m1} {
    set plan [eco_access_plan $reroute]
    set stubs [eco_stubs $reroute]
  }
  # A landing net whose spare output went to a new net has no pin left. Its
  # via came back in the plan of the new net, and the net goes.
  set empty 0
  set reroute [lmap net $reroute {
    if {[string match land_* [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr empty
      continue
    }
    set net
  }]
  if {$empty} { eco_note "eco: $empty landing nets left without a pin removed" }
  set channel [open ${stem}_nets.txt w]
  foreach net $reroute { puts $channel [$net getName] }
  close $channel
  set stub_nets [lmap stub $stubs { lindex $stub 0 }]
  set routed {}
  foreach net $reroute {
    if {$net ni $stub_nets} { lappend routed $net }
  }
  set plan [lmap item $plan {
    if {[[lindex $item 0] getNet] in $stub_nets} { continue }
    set item
  }]
  foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_stub_wires $stubs
  # A first look at the patched paths before the long detailed route
  if {[info exists ::env(SMU_ECO_GLOBAL_ONLY)] && $::env(SMU_ECO_GLOBAL_ONLY)} {
    eco_note "eco: timing from global routing, detailed routing left out"
    estimate_parasitics -global_routing
    return
  }

  # M1 changes if a new V1 pad reaches past its pin or an old landing past
  # its pin does not come back. Both are listed.
  eco_detail $routed $plan ${stem}_drc.rpt 1
  eco_m1_changes $reroute $landings
  if {![design_is_routed]} {
    smu_fail "eco: nets left unrouted"
  }

  # The router flags no corner spacing against the held wiring, so corners
  # are measured here, and eco/corner_route.tcl routes the nets at fault
  # again in a process of its own.
  eco_corner_list $reroute ${stem}_corners.txt
  eco_violation_list $reroute ${stem}_drc.rpt ${stem}_violations.txt
}

# Route the nets with every other net held, on the access points of the
# plan. Ten iterations are enough where the route converges at all; a caller
# with more nets can set ::eco_route_iterations.
proc eco_detail {nets plan report pass} {
  set access_args {}
  if {$::eco_keep_m1} {
    set undo [eco_access_set $plan]
    set access_args -no_pin_access
  }
  set held [eco_hold $nets]
  set route_args {}
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  set iterations 10
  if {[info exists ::eco_route_iterations]} { set iterations $::eco_route_iterations }
  set start [clock seconds]
  detailed_route -output_drc $report -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter $iterations {*}$route_args {*}$access_args -verbose 1
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  eco_release $held
  if {$::eco_keep_m1} {
    eco_access_restore $undo
  }
  eco_note [format "eco: pass %d routed %d nets in %.1f min, %d router violations left" \
    $pass [llength $nets] $minutes [eco_drc_count $report]]
  set left [eco_drc_nets $report]
  if {[llength $left]} {
    eco_note "eco: violations left on [join [lmap net $left { $net getName }] {, }]"
  }
}

# Corner spacings of the routed nets, noted and written one a line for the
# next pass
proc eco_corner_list {nets file} {
  set corners [eco_corners $nets]
  eco_note "eco: [llength $corners] corner spacings on [join $::eco_corner_layers { and }]"
  set channel [open $file w]
  foreach corner $corners {
    lassign $corner layer name other x y distance
    eco_note [format "eco:   %s, %s and %s at %.3f %.3f um, %.1f nm" $layer $name $other $x $y [expr {$distance * 1000}]]
    puts $channel $corner
  }
  close $channel
  return $corners
}

proc eco_read_lines {file} {
  if {![file exists $file]} { return {} }
  set channel [open $file r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

# Extraction orders every wire again (odb's orderWires), which drops the
# router's patches (RECT) and rewrites the held nets, so it runs only after
# the database is written.
proc eco_extract {} {
  if {!$::eco_is_routed} { return }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# A net that must cross far gets a spare buffer every step um on the
# straight line from its driver to the far end.
proc eco_repeat {name net to step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [smu_inst_center $driver] x1 y1
  lassign $to x2 y2
  set count [expr {int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set point [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    set net [eco_gate BUF ${name}_r$index [list $net] $point]
  }
  return $net
}

proc eco_slack {label paths} {
  if {[llength $paths] == 0} {
    smu_fail "eco: no timing path for $label"
  }
  set slack [get_property [lindex $paths 0] slack]
  eco_note [format "eco: %s, slack %.1f ps" $label $slack]
  return $slack
}
