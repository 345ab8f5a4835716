# Procedures shared by the sessions of the top's fix stage
# (flow/smu_top/fix_balance.tcl, flow/smu_top/fix.tcl, flow/smu_top/fix_pass.tcl)

# A router violation is listed with both its nets, so that the next pass
# routes both (flow/smu_top/fix_pass.tcl).
set ::eco_violation_partners 1

# The start database's parasitics at every corner, with the shift paths
# timed as well
proc fix_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SMU_FIX_START).spef
  }
  set_propagated_clock [all_clocks]
  catch { unset_case_analysis [get_ports scan_en] }
}

# Every signal net's pins with their cells' places and masters, by net name
proc fix_signatures {} {
  set signatures [dict create]
  foreach net [[smu_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
  }
  return $signatures
}

# Nets whose pins changed since the signatures were taken. New eco_b_ nets
# without a wire are left to eco_route, which routes them all.
proc fix_changed_nets {before} {
  set changed {}
  dict for {name terms} [fix_signatures] {
    if {[string match eco_b_* $name] && [[[smu_block] findNet $name] getWire] eq "NULL"} { continue }
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} { continue }
    lappend changed [[smu_block] findNet $name]
  }
  return $changed
}

# Nets that an earlier session of the stage left with a corner spacing or a
# router violation, so that they are routed again with this session's nets
proc fix_leftover_nets {stem} {
  set nets {}
  foreach list {corners violations} {
    foreach line [eco_read_lines ${stem}_$list.txt] {
      set net [[smu_block] findNet [lindex $line 1]]
      if {$net ne "NULL"} { lappend nets $net }
    }
  }
  return $nets
}

# Only new cells move in legalisation. A cell is old if its name and place
# are those taken before the changes (a swap of flavor keeps both): the
# balance can remove a pad and give its name to a new one (clk_gate_pad_5 in
# the first try on T15).
proc fix_legalise {masters} {
  set locked {}
  foreach inst [[smu_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters [$inst getName]]} { continue }
    if {[lindex [dict get $masters [$inst getName]] 1] ne [$inst getLocation]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

proc fix_masters {} {
  set masters [dict create]
  foreach inst [[smu_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $masters
}

proc fix_worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}
