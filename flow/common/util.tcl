# Shared procedures of the physical flow

proc smu_fail {message} {
  puts "SMU-ERROR: $message"
  error $message
}

proc smu_block {} {
  return [ord::get_db_block]
}

proc smu_dbu {} {
  return [[smu_block] getDbUnitsPerMicron]
}

proc smu_um {value} {
  return [expr {double($value) / [smu_dbu]}]
}

# instances whose master matches a glob, sorted by name
proc smu_insts_of_master {pattern} {
  set found {}
  foreach inst [[smu_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc smu_place_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-18s at %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# Flops: sequential masters that have a clock pin and a data pin
proc smu_is_flop {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  return [string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
}

proc smu_iterm {inst pin} {
  return [$inst findITerm $pin]
}

proc smu_inst_center {inst} {
  set box [$inst getBBox]
  return [list [smu_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [smu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pins of one die edge, spread evenly on the layer's tracks between two
# offsets along that edge. Patterns (globs, or bus names for all their bits)
# are taken in order, bits in order.
proc smu_place_edge_pins {edge layer patterns low high} {
  set block [smu_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set bus [regsub {\[\d+\]$} $name ""]
      if {([string match $pattern $name] || $bus eq $pattern) && $name ni $names} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {[llength $names] == 0} { return {} }

  set die [$block getDieArea]
  set width [smu_um [$die dx]]
  set height [smu_um [$die dy]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [smu_um [$tech_layer getPitch]]
  set slots [expr {int(($high - $low) / $pitch)}]
  if {$slots < [llength $names]} {
    smu_fail "$edge edge: [llength $names] pins on $slots tracks of $layer"
  }
  set step [expr {$slots / double([llength $names])}]
  set offset [expr {$pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$low + $offset + floor($index * $step) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    set size [expr {$edge in {west east} ? [list 0.096 [expr {$pitch / 2}]] : [list [expr {$pitch / 2}] 0.096]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge ($layer, [format %.3f $low] to [format %.3f $high] um)"
  return $names
}

# Standard-cell utilization as the spec counts it: every standard cell,
# taps and spares included, fill and decap left out, over the core area less
# the macro footprints.
proc smu_utilization {} {
  set block [smu_block]
  set core [$block getCoreArea]
  set core_area [expr {[smu_um [$core dx]] * [smu_um [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[smu_um [$master getWidth]] * [smu_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match {DECAP*} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free [expr {$core_area - $macro_area}]
  return [dict create core $core_area macros $macro_area cells $cell_area \
    utilization [expr {$free > 0 ? $cell_area / $free : 0.0}]]
}

# Clock port that reaches a register's clock pin through buffers, inverters
# and clock gates, or an empty string
proc smu_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc smu_new_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { smu_fail "no master $master_name" }
  set inst [odb::dbInst_create [smu_block] $master $name]
  if {$inst eq "NULL"} { smu_fail "cannot create $name" }
  set dbu [smu_dbu]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc smu_new_net {name} {
  set net [odb::dbNet_create [smu_block] $name]
  if {$net eq "NULL"} { smu_fail "cannot create net $name" }
  return $net
}

proc smu_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [smu_new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
