# Clock tree report of one level at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SMU_ROOT)/flow/common/util.tcl

set level $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set database $::env(SMU_DB)
set stage [file rootname [file tail $database]]
set report [open $::env(SMU_REPORT) w]

proc line {text} {
  puts $::report $text
  puts $text
}
proc give_up {message} {
  line "FAIL: $message"
  line "clock_report: $::level $::corner not measured"
  close $::report
  exit 1
}

# Design, constraints and parasitics
foreach file [list $database [file rootname $database].sdc] {
  if {![file exists $file]} { give_up "no $file" }
}
read_db $database
read_sdc [file rootname $database].sdc
source $::env(SMU_ROOT)/flow/common/rc.tcl
if {[file exists [file rootname $database].spef]} {
  read_spef [file rootname $database].spef
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
set_propagated_clock [all_clocks]
# The SDC's derates are margins of the timing checks, not part of the tree,
# so they are left out of the insertion delays.
unset_timing_derate

# clocks, and the period of clk to confirm that times are in ps
if {[llength [all_clocks]] == 0} { give_up "no clocks in [file rootname $database].sdc" }
set want_period $::env(SMU_CLK_PERIOD)
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {[get_property $clock name] eq "clk" && abs($period - $want_period) > 0.5} {
    give_up "clk has a period of $period, want $want_period ps"
  }
}

# Sinks
# Registers come from the timing graph, macro clock pins from the macros'
# Liberty clock attribute. Macros that are not memories are hardened levels.
set sinks {}
foreach pin [all_registers -edge_triggered -level_sensitive -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} { continue }
  set edge [expr {[regexp {^(DFFL|SDFL|DLL)} [[$inst getMaster] getName]] ? "fall" : "rise"}]
  lappend sinks [list registers $pin $edge]
}
set block_masters {}
foreach inst [[smu_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set block_masters [[$inst getMaster] getName] 1 }
}
foreach master_name [dict keys $block_masters] {
  set kind [expr {[string match {fake*} $master_name] ? "SRAM" : $master_name}]
  foreach cell [get_cells -filter "ref_name == $master_name"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend sinks [list $kind $pin rise]
      }
    }
  }
}
if {[llength $sinks] == 0} { give_up "no clock sinks" }

# A net on more than 100 clock pins means that the tree has not been built.
set largest 0
set largest_net ""
foreach sink $sinks {
  set net [[sta::sta_to_db_pin [lindex $sink 1]] getNet]
  if {$net eq "NULL"} { give_up "clock pin [get_full_name [lindex $sink 1]] is not connected" }
  set fanout [llength [$net getITerms]]
  if {$fanout > $largest} {
    set largest $fanout
    set largest_net [$net getName]
  }
}
if {$largest > 100} { give_up "net $largest_net drives $largest pins, no clock tree" }

# Arrivals by clock and kind of sink
set arrivals {}
set unclocked 0
set mixed 0
foreach sink $sinks {
  lassign $sink kind pin edge
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    incr mixed
    continue
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  dict lappend arrivals [lindex $clocks 0] [list $kind $arrival [get_full_name $pin]]
}

set failures 0
line "$level $stage, $corner corner, propagated clocks, $parasitics, late arrivals without derates, ps"
foreach clock [lsort [dict keys $arrivals]] {
  set entries [dict get $arrivals $clock]
  set kinds [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  set order [concat [lsearch -all -inline $kinds registers] [lsearch -all -inline $kinds SRAM] \
    [lsearch -all -inline -not -regexp $kinds {^(registers|SRAM)$}]]
  foreach kind $order {
    set values {}
    set earliest ""
    set latest ""
    foreach entry [lsort -real -index 1 $entries] {
      lassign $entry entry_kind value name
      if {$entry_kind ne $kind} { continue }
      lappend values $value
      if {$earliest eq ""} { set earliest $name }
      set latest $name
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-8s %-18s %5d pins  insertion min %6.1f  mean %6.1f  max %6.1f  skew %6.1f  earliest %s  latest %s" \
      $clock $kind [llength $values] $low $mean $high [expr {$high - $low}] $earliest $latest]
  }

  # A hardened level's pin is early by the level's own tree, so it is left
  # out of the skew across sinks.
  set values {}
  foreach entry $entries {
    if {[lindex $entry 0] in {registers SRAM}} { lappend values [lindex $entry 1] }
  }
  if {[llength [lsearch -all $kinds SRAM]] && [llength $values]} {
    line [format "%-8s %-18s %5d pins  skew %6.1f" $clock "registers and SRAM" [llength $values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}
foreach clock [all_clocks] {
  if {![dict exists $arrivals [get_property $clock name]]} {
    line "FAIL: [get_property $clock name] reaches no clock pin"
    incr failures
  }
}
if {$unclocked} {
  line "FAIL: $unclocked clock pins without a clock arrival"
  incr failures
}
if {$mixed} {
  line "FAIL: $mixed clock pins reached by more than one clock"
  incr failures
}

if {$failures} {
  line "clock_report: $level $corner not measured in full"
  close $report
  exit 1
}
line "clock_report: $level $corner measured on [llength $sinks] clock pins of [join [lsort [dict keys $arrivals]] { and }]"
close $report
exit 0
