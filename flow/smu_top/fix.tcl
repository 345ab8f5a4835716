# Last timing fixes on the routed top
# The routed top keeps a few misses that no earlier stage saw: in T14, hold
# at FF by 4.7 ps on two scan inputs, setup at SS by 4.8 ps on one path in
# u_shared, and slew on seven pins (u_engine3's gb_data inputs at 175 ps
# against the view's 150). They are fixed here on the flow's routed
# parasitics: delay buffers at hold endpoints, a buffer beside each pin over
# its slew limit, and faster threshold flavors of the same footprint on
# failing setup paths. Only nets whose pins changed are routed again, with
# every other net held, as in the B stepping's ECO. The clock gates were
# balanced before this session (flow/smu_top/fix_balance.tcl), and the start
# database's SPEF was extracted after the last round.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/flow/smu_top/fix_common.tcl
load_design $::env(SMU_FIX_START).odb $::env(SMU_FIX_START).sdc

set stem $::env(REPORTS_DIR)/eco_fix_top
set eco_report [open $stem.txt a]
set round $::env(SMU_FIX_ROUND)
set prefix [expr {$round == 1 ? "eco_b_fix" : "eco_b_fix$round"}]
set eco_is_routed 1
set ::eco_used {}
set ::eco_moved {}
# The fixes touch some 120 nets in crowded rows, and ten iterations left
# five violations on T14.
set ::eco_route_iterations 30

set hold_buffer BUFx2_ASAP7_75t_R
set slew_buffer BUFx4_ASAP7_75t_R
set hold_margin 10.0
set hold_step 10.0
set setup_margin 10.0
set slew_share 0.9

proc fix_pin {name} {
  return [get_pins [string map {[ \[ ] \]} $name]]
}

proc fix_iterm {name} {
  set slash [string last / $name]
  return [[[smu_block] findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
}

proc fix_iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that the round before left with a corner spacing, both nets of each,
# or with a router violation, by name
proc fix_round_leftovers {stem} {
  set names [lmap net [fix_leftover_nets $stem] { $net getName }]
  foreach line [eco_read_lines ${stem}_corners.txt] {
    set net [[smu_block] findNet [lindex $line 2]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  return [lsort -unique $names]
}

# The centre of a net's driver pin, or of its port, in database units
proc fix_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [fix_iterm_center $iterm] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  smu_fail "fix: net [$net getName] has no driver"
}

# Where a slew buffer goes, in database units: the point of the net's
# routed wires, off every macro, whose longer distance along the route, to
# the driver or to the farthest of the loads, is least. The route is
# sampled every micron, each sample joined to the next on its wire and to
# the samples of other wires within a micron, and the distances run along
# these joins from the sample nearest each pin. A spot at a macro's edge is
# moved by legalisation to the nearest row, a micron or two. On T22,
# u_shared/net5130 runs from u_regs at y 5 um along the 6.5 um channel under
# u_engine0, up its west edge and back along the channel above it to
# u_shared at y 101 um: the straight midpoint lies on the engine, and the
# buffer was legalised 47.6 um from it, beside the loads; the nearest spot
# by straight distances lay in the lower channel, 55 um along the route from
# the driver and some 170 um from the loads. A net without a wire, or with no
# point off the macros, takes the straight midpoint, which legalisation
# moves.
proc fix_slew_spot {net driver load_points} {
  set step [smu_dbu]
  set macros {}
  foreach inst [[smu_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [[smu_block] getCoreArea]
  lassign $driver driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  foreach point $load_points {
    set load_x [expr {$load_x + [lindex $point 0] / double([llength $load_points])}]
    set load_y [expr {$load_y + [lindex $point 1] / double([llength $load_points])}]
  }
  set midpoint [list [expr {round(($driver_x + $load_x) / 2.0)}] [expr {round(($driver_y + $load_y) / 2.0)}]]

  # samples of the route, with the joins along each wire
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
  }
  set ::eco_decoder [odb::dbWireDecoder]
  set xs {}
  set ys {}
  set owner {}
  array set joins {}
  array set bucket {}
  set rect_index 0
  foreach rect [eco_net_rects $net $layers] {
    lassign $rect - x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      set y [expr {($y1 + $y2) / 2}]
      set points {}
      for {set x $x1} {$x < $x2} {incr x $step} { lappend points [list $x $y] }
      lappend points [list $x2 $y]
    } else {
      set x [expr {($x1 + $x2) / 2}]
      set points {}
      for {set y $y1} {$y < $y2} {incr y $step} { lappend points [list $x $y] }
      lappend points [list $x $y2]
    }
    set last ""
    foreach point $points {
      lassign $point x y
      set id [llength $xs]
      lappend xs $x
      lappend ys $y
      lappend owner $rect_index
      lappend bucket([expr {$x / $step}],[expr {$y / $step}]) $id
      set joins($id) {}
      if {$last ne ""} {
        set length [expr {abs($x - [lindex $xs $last]) + abs($y - [lindex $ys $last])}]
        lappend joins($id) $last $length
        lappend joins($last) $id $length
      }
      set last $id
    }
    incr rect_index
  }
  set count [llength $xs]
  if {$count == 0} { return $midpoint }
  # joins between wires: samples of other wires within a micron
  for {set id 0} {$id < $count} {incr id} {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    set bx [expr {$x / $step}]
    set by [expr {$y / $step}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} { continue }
        foreach other $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
          if {$other <= $id || [lindex $owner $other] == [lindex $owner $id]} { continue }
          set length [expr {abs($x - [lindex $xs $other]) + abs($y - [lindex $ys $other])}]
          if {$length > $step} { continue }
          lappend joins($id) $other $length
          lappend joins($other) $id $length
        }
      }
    }
  }
  # distances along the route from the sample nearest each pin
  set sources [concat [list $driver] $load_points]
  set far {}
  foreach source $sources {
    lassign $source sx sy
    set nearest 0
    set nearest_length ""
    for {set id 0} {$id < $count} {incr id} {
      set length [expr {abs($sx - [lindex $xs $id]) + abs($sy - [lindex $ys $id])}]
      if {$nearest_length eq "" || $length < $nearest_length} {
        set nearest $id
        set nearest_length $length
      }
    }
    set distance [lrepeat $count ""]
    lset distance $nearest $nearest_length
    set queue [list $nearest]
    set head 0
    while {$head < [llength $queue]} {
      set id [lindex $queue $head]
      incr head
      set base [lindex $distance $id]
      foreach {other length} $joins($id) {
        set old [lindex $distance $other]
        if {$old eq "" || $base + $length < $old} {
          lset distance $other [expr {$base + $length}]
          lappend queue $other
        }
      }
    }
    lappend far $distance
  }
  set best $midpoint
  set best_cost ""
  for {set id 0} {$id < $count} {incr id} {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { continue }
    set blocked 0
    foreach box $macros {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} { set blocked 1; break }
    }
    if {$blocked} { continue }
    set to_driver [lindex $far 0 $id]
    if {$to_driver eq ""} { continue }
    set to_loads 0
    foreach distance [lrange $far 1 end] {
      set length [lindex $distance $id]
      if {$length eq ""} { set to_loads ""; break }
      set to_loads [expr {max($to_loads, $length)}]
    }
    if {$to_loads eq ""} { continue }
    set cost [expr {max($to_driver, $to_loads)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $x $y]
      set best_cost $cost
    }
  }
  return $best
}

# The fastest flavor of a cell's footprint (SLVT, same width), or NULL for a
# macro, a register, a clock gate or a cell that has none
proc fix_faster_master {inst} {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { return NULL }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> family flavor]} { return NULL }
  if {[string match {DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]} { return NULL }
  set faster [[ord::get_db] findMaster ${family}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} { return NULL }
  return $faster
}

# Load pins over their slew limit, or over 90% of 320 ps, and the engines'
# inputs over 90% of the 150 ps of their views (flow/common/abstract.tcl).
# The design's limit is lowered for the report only. Clock pins are listed
# apart, because they are the tree's.
proc fix_slew_pins {share} {
  set_max_transition [expr {$share * 320}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 1000 [current_design]
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  foreach inst [[smu_block] getInsts] {
    if {[[$inst getMaster] getName] ne "smu_engine"} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [fix_pin $name]
      if {[llength [get_property $pin clocks]]} { continue }
      if {[get_property $pin slew_max] > $share * 150} { lappend names $name }
    }
  }
  set pins {}
  set clock_pins {}
  foreach name [lsort -unique $names] {
    # scan enable is a constant in both modes
    if {[string range $name [expr {[string last / $name] + 1}] end] in {SE scan_en}} { continue }
    set pin [fix_pin $name]
    if {[get_property $pin direction] ne "input"} { continue }
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins $name
      continue
    }
    lappend pins $name
  }
  return [list $pins $clock_pins]
}

fix_parasitics
set setup_start [fix_worst max]
set hold_start [fix_worst min]
lassign [fix_slew_pins $slew_share] slew_pins clock_pins
eco_note [format "fix: round %d, start, setup %.1f ps, hold %.1f ps, %d load pins and %d clock pins over their slew share" \
  $round $setup_start $hold_start [llength $slew_pins] [llength $clock_pins]]

# Misses at the start, against the limits themselves: setup or hold below
# zero, and pins over their slew limit. They are kept for the next round,
# which compares them with its own: a round after which the top misses more
# than before it is dropped (the stage then goes on from that round's start
# database, in the Makefile's smu_top-fix). On T22 the third round put slew
# buffers on pins at 288.5 ps, under the 320 ps limit, and left setup at
# -5.7 ps and one pin at 342.9 ps, and nothing timed it.
lassign [fix_slew_pins 1.0] over_pins over_clock_pins
set misses [expr {($setup_start < 0) + ($hold_start < 0) + [llength $over_pins] + [llength $over_clock_pins]}]
set channel [open $::env(RESULTS_DIR)/fix_start_$round.txt w]
puts $channel [list $misses $setup_start $hold_start]
close $channel
eco_note [format "fix: round %d, start, %d misses against the limits (%d load pins and %d clock pins over their slew limit)" \
  $round $misses [llength $over_pins] [llength $over_clock_pins]]
if {$round > 1} {
  set channel [open $::env(RESULTS_DIR)/fix_start_[expr {$round - 1}].txt]
  lassign [read $channel] misses_before setup_before hold_before
  close $channel
  set worse [expr {$misses > $misses_before}]
  if {$misses == $misses_before && $misses > 0} {
    if {$setup_start < 0 && $setup_start < min(0.0, $setup_before) - 1.0} { set worse 1 }
    if {$hold_start < 0 && $hold_start < min(0.0, $hold_before) - 1.0} { set worse 1 }
  }
  if {$worse} {
    eco_note [format "fix: round %d is dropped: it left %d misses, setup %.1f ps, hold %.1f ps, against %d, %.1f ps and %.1f ps before it" \
      [expr {$round - 1}] $misses $setup_start $hold_start $misses_before $setup_before $hold_before]
    close [open $::env(RESULTS_DIR)/fix_worse w]
    close $eco_report
    exit
  }
}

# The session after the last round only times its result.
if {[info exists ::env(SMU_FIX_CHECK)] && $::env(SMU_FIX_CHECK) eq "1"} {
  eco_note "fix: the last round's result timed, kept"
  close [open $::env(RESULTS_DIR)/fix_clean w]
  close $eco_report
  exit
}

# A later round runs only where the extracted result of the one before
# still misses, or where the round before left corner spacings or router
# violations, whose nets it routes again. On a trial of this stage on T22
# the third round had nothing to mend and ended the rounds with two corner
# spacings of u_drain/net4314 left by the second.
set leftover [fix_round_leftovers $stem]
if {$round > 1 && $setup_start >= 0 && $hold_start >= 2.0 && [llength $slew_pins] == 0 && [llength $clock_pins] == 0 &&
    [llength $leftover] == 0} {
  eco_note "fix: round $round has nothing to mend"
  close [open $::env(RESULTS_DIR)/fix_clean w]
  close $eco_report
  exit
}

# Input port paths with room for the flat view
# `make flat-timing` times the port budgets from the mean clock arrival of
# every register, the engines' inside included, which lies some 30 ps later
# than the top's own mean (31 ps on the T15 test top, 29 ps on T16), so a
# path from an input port needs that much more room here. On T16 wb_ready's
# paths into the writeback registers met by 24.8 ps here and missed flat
# timing by 4.3 ps. Every cell on a path from a core input port within
# flat_margin of its limit takes the fastest flavor of its footprint. The
# flavors share their layout but for the implant, so the swap, made on the
# database before the signatures are taken, leaves every wire and pin as it
# was and routes nothing again.
set flat_margin 40.0
set port_paths [find_timing_paths -from [get_ports {drn_valid drn_data* wb_ready}] -path_delay max \
  -slack_max $flat_margin -group_path_count 500 -endpoint_path_count 1]
set path_count [llength $port_paths]
# The cells are listed first, since a path end lives only until the netlist changes.
set port_cells {}
foreach path $port_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst getName] ni $port_cells} { lappend port_cells [$inst getName] }
  }
}
set port_swaps 0
foreach name $port_cells {
  set inst [[smu_block] findInst $name]
  set faster [fix_faster_master $inst]
  if {$faster eq "NULL"} { continue }
  $inst swapMaster $faster
  incr port_swaps
}
eco_note [format "fix: %d cells on %d paths from input ports within %.0f ps of setup swapped to SLVT, worst such path now %.1f ps" \
  $port_swaps $path_count $flat_margin \
  [get_property [lindex [find_timing_paths -from [get_ports {drn_valid drn_data* wb_ready}] -path_delay max] 0] slack]]
set before [fix_signatures]
set masters [fix_masters]
remove_fillers
global_route -start_incremental
set serial 0

# Hold buffers on input ports
# A delay buffer that the flow's hold repair put on an input port's net
# delays every path from the port. `make flat-timing` times the whole chip
# with this SDC, whose port budgets (at_mean_arrival) then take the mean
# clock arrival of every register, the engines' inside included: 608.8 ps at
# SS on the T15 test top against 577.3 ps for the top alone, so a port path
# with less than about 31 ps here misses there. wb_ready's paths into the
# writeback registers met by 16.6 ps here and missed flat timing by 14.8 ps,
# 28.6 ps of which was the hold buffer hold10821 at the port. Where a port
# has a path within port_margin of its setup limit, its hold buffers leave
# the port's net; the hold step below then puts delay buffers only at the
# endpoints that need them, within their setup room.
set port_margin 50.0
set port_buffers 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || [string match test_* $name] || [string match *clk* $name] || [string match *rst* $name]} {
    continue
  }
  set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $port_margin} { continue }
  set slack [get_property $path slack]
  set bterm [[smu_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^hold[0-9]+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set out [[$inst findITerm Y] getNet]
    foreach load [$out getITerms] {
      if {[$load getInst] eq $inst} { continue }
      $load disconnect
      $load connect $net
    }
    eco_note [format "fix: hold buffer %s taken off port %s (setup %.1f ps here)" [$inst getName] $name $slack]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr port_buffers
  }
}
eco_note "fix: $port_buffers hold buffers taken off input ports within $port_margin ps of setup"

# Setup: every cell on a failing path goes to the fastest flavor of its
# footprint. The swap rewrites the cell's wires in this OpenROAD, so the
# cell's nets count as changed and are routed again. Cells on nets of more
# than eight pins stay, because rerouting such a net among held ones left
# spacing violations on T14 (a 58-pin net in u_invb_rom).
set swapped 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set faster [fix_faster_master $inst]
    if {$faster eq "NULL"} { continue }
    set crowded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 8} { set crowded 1 }
    }
    if {$crowded} { continue }
    replace_cell $cell [$faster getName]
    incr swapped
  }
}
eco_note "fix: $swapped cells on failing setup paths swapped to SLVT"

# Slew: a buffer on the run from the driver to the load pins over their
# limit, about halfway, so that both halves of the run are short. Beside
# the pin, the buffer's own input read 331 ps on T14. A later round halves
# what is left. A clock pin gets no data buffer. On the test top, whose gate balance then
# ran in this session without routed parasitics for the nets it changed,
# the report put the root net's loads over the limit; a data buffer there
# (clkbuf_0_clk/A, clk_gate_pad_0/A) took hold from -0.8 ps on 22
# endpoints to -49.4 ps on 204. The tree buffer that drives such a pin
# becomes a BUFx16f in SLVT instead, which moves its whole branch a little
# earlier; the hold step below and the next round see the result.
lassign [fix_slew_pins $slew_share] slew_pins clock_pins
set clock_master BUFx16f_ASAP7_75t_SL
set clock_drivers {}
foreach name $clock_pins {
  set iterm [fix_iterm $name]
  foreach candidate [[$iterm getNet] getITerms] {
    if {![$candidate isOutputSignal]} { continue }
    set driver [$candidate getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || $master eq $clock_master || [$driver getName] in $clock_drivers} { continue }
    lappend clock_drivers [$driver getName]
    replace_cell [get_cells [string map {\\ ""} [$driver getName]]] $clock_master
    dict unset masters [$driver getName]
    eco_note "fix: clock driver [$driver getName] of $name from $master to $clock_master"
  }
}
# The load pins over their limit on one net share one buffer, at the spot
# of the net's route that lies about as far from the driver as from the
# pins and off the macros (fix_slew_spot). On T22 each of three pins of
# u_shared/net5130 got a buffer of its own, halfway on the straight line
# from u_regs at y 5 um to u_shared at y 101 um, which lies on u_engine0;
# legalisation put them at the ends of the run, 48 um away, and the run
# stayed as long, while the route itself went round the engine in the west
# strip.
set groups [dict create]
foreach name $slew_pins {
  dict lappend groups [[[fix_iterm $name] getNet] getName] $name
}
set slew_buffers {}
dict for {net_name names} $groups {
  set net [[smu_block] findNet $net_name]
  lassign [fix_slew_spot $net [fix_net_driver $net] [lmap name $names { fix_iterm_center [fix_iterm $name] }]] x y
  set buffer_name ${prefix}_slew_$serial
  insert_buffer -buffer_cell $slew_buffer -load_pins [lmap name $names { fix_pin $name }] \
    -buffer_name $buffer_name -net_name ${prefix}_slew_net_$serial
  set iterm [fix_iterm [lindex $names 0]]
  set buffer ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
  }
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2.0)}] \
    [expr {round($y - [[$buffer getMaster] getHeight] / 2.0)}]
  lappend slew_buffers [list $buffer [llength $names] $net_name $x $y]
  incr serial
}
eco_note "fix: [llength $slew_pins] load pins over their slew limit on [dict size $groups] nets given a buffer each, [llength $clock_drivers] drivers of [llength $clock_pins] clock pins made stronger"

# Hold: delay buffers ahead of each endpoint, within its setup slack
set targets {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 \
                -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { continue }
  lappend targets [list [get_full_name $pin] [get_property $path slack]]
}
set inserted 0
foreach target $targets {
  lassign $target name slack
  set count [expr {max(1, int(ceil(($hold_margin - $slack) / $hold_step)))}]
  set setup_path [find_timing_paths -path_delay max -to [fix_pin $name] -group_path_count 1]
  if {[llength $setup_path] > 0} {
    set room [get_property [lindex $setup_path 0] slack]
    set count [expr {min($count, int(floor(($room - $setup_margin) / 45.0)))}]
  }
  if {$count < 1} { continue }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_buffer -load_pins [fix_pin $name] \
      -buffer_name ${prefix}_hold_$serial -net_name ${prefix}_hold_net_$serial
    incr serial
    incr inserted
  }
}
eco_note "fix: [llength $targets] endpoints below $hold_margin ps of hold, $inserted delay buffers"

fix_legalise $masters
foreach item $slew_buffers {
  lassign $item buffer count net_name x y
  lassign [smu_inst_center $buffer] bx by
  eco_note [format "fix: slew buffer %s for %d pins of %s at %.1f %.1f um, %.1f um from its spot" \
    [$buffer getName] $count $net_name $bx $by [expr {abs($bx - [smu_um $x]) + abs($by - [smu_um $y])}]]
}

# Nets whose pins changed are routed again, with those that the balance
# sessions or the round before left with a corner spacing or a router
# violation
set ::eco_touched [concat [fix_changed_nets $before] \
  [fix_leftover_nets $::env(REPORTS_DIR)/eco_fix_balance] \
  [lsearch -all -inline -not -exact [lmap name $leftover { [smu_block] findNet $name }] NULL]]
eco_route $stem

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $eco_report
