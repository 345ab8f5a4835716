# Flat timing of smu_top and its four engines at one corner in one mode

# A line-buffered log keeps what was done if the session crashes.
fconfigure stdout -buffering line
set started [clock milliseconds]
set corner $::env(SMU_CORNER)
set mode $::env(SMU_MODE)
set label [format "%-5s %-6s" $corner $mode]
set summary [open $::env(SMU_SUMMARY) w]

proc finish {result} {
  global summary label started
  set seconds [expr {([clock milliseconds] - $started) / 1000}]
  set peak 0
  set status [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak
  close $status
  puts $summary [format "%s %s  %d s %.1f GB" $label $result $seconds [expr {$peak / 1048576.0}]]
  close $summary
  puts "flat timing: $label $result"
  exit [expr {[string match *pass $result] ? 0 : 1}]
}

# Output of a command, kept for the log and returned with its status
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    if {![string match Error* $message]} {
      set message "Error: $message"
    }
    puts $message
    append text "$message\n"
  }
  return $text
}

# Inputs
if {$corner ni {slow fast} || $mode ni {func shift}} {
  finish "FAIL corner $corner or mode $mode unknown"
}
set pvt [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $library_dir/asap7sc7p5t_AO_${vt}VT_${pvt}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}VT_${pvt}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}VT_${pvt}_nldm_220123.lib \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz
}
# The macros have a typical view only, which serves both corners.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  lappend libraries $library_dir/$macro.lib
}

set sdc_name [dict get {func smu_top.sdc shift smu_top_shift.sdc} $mode]
set sdc [expr {[info exists ::env(SMU_SDC)] ? $::env(SMU_SDC) : "$::env(SMU_ROOT)/flow/sdc/$sdc_name"}]
set engine_spefs $::env(SMU_ENGINE_SPEF)
foreach file [concat $libraries $sdc $::env(SMU_TOP_NETLIST) $::env(SMU_ENGINE_NETLIST) $::env(SMU_TOP_SPEF) $engine_spefs] {
  if {![file readable $file]} {
    finish "FAIL missing $file"
  }
}

# Design
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(SMU_ENGINE_NETLIST)
read_verilog $::env(SMU_TOP_NETLIST)
set messages [captured {link_design -no_black_boxes smu_top}]
if {![sta::network_is_linked]} {
  set first "see the log"
  regexp -line {^(Warning|Error).*} $messages first
  finish "FAIL unresolved modules or cells in the netlists ($first)"
}

set engines [lsort [lmap cell [get_cells -quiet -filter "ref_name == smu_engine" *] {get_full_name $cell}]]
if {[llength $engines] != 4} {
  finish "FAIL [llength $engines] instances of smu_engine, 4 expected"
}

# Parasitics
# One engine SPEF serves every instance, or a list gives one per instance in
# the order of the instance names.
if {[llength $engine_spefs] == 1} {
  set engine_spefs [lrepeat 4 $engine_spefs]
}
if {[llength $engine_spefs] != 4} {
  finish "FAIL [llength $engine_spefs] engine SPEF files for 4 instances"
}

# The top's SPEF goes first. A port net then gets the engine's own segment
# added at the instance pin, whereas an engine read before the top would see
# its segment replaced.
set messages [captured {read_spef $::env(SMU_TOP_SPEF)}]
foreach engine $engines spef $engine_spefs {
  append messages [captured {read_spef -path $engine $spef}]
}
if {[regexp -line {^(Warning|Error).*} $messages first]} {
  finish "FAIL SPEF does not match the netlists ($first)"
}

# Port nets take part of their parasitics from the top's SPEF, so only the
# nets inside an engine tell whether its own SPEF was read.
set scene [sta::cmd_scene]
set annotation {}
foreach engine $engines {
  set internal 0
  set annotated 0
  set nets [[get_cells $engine] net_iterator]
  while {[$nets has_next]} {
    set net [$nets next]
    set terms [$net term_iterator]
    set boundary [$terms has_next]
    $terms finish
    if {$boundary} continue
    incr internal
    if {[$net wire_capacitance $scene max] > 0} {
      incr annotated
    }
  }
  $nets finish
  lappend annotation "$engine $annotated of $internal"
  if {$annotated == 0} {
    finish "FAIL $engine has no parasitics"
  }
}

# Port nets
# A port net whose segment is missing from either SPEF leaves its driver with
# some loads outside the RC network, which OpenSTA counts as partly annotated.
set messages [captured {report_parasitic_annotation}]
if {![regexp {Found (\d+) partially unannotated drivers} $messages -> partial]} {
  finish "FAIL no parasitic annotation report"
}
if {$partial > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set first "see the log"
  regexp {partially unannotated drivers\.\n\s*(\S+)\n\s*(\S+)} $listing -> driver load
  if {[info exists load]} {
    set first "$driver to $load"
  }
  finish "FAIL partly annotated nets ($partial, first $first)"
}

# Constraints
set ::clock_tree_built [expr {[info exists ::env(SMU_CLOCK_TREE)] ? $::env(SMU_CLOCK_TREE) : 1}]
set messages [captured {read_sdc $sdc}]
if {[regexp -line {^(Warning|Error).*} $messages first]} {
  finish "FAIL constraints ($first)"
}
# The engine's own constraints derate its macros by 10%, which the top's
# constraints cannot name because the top reads only its own macro.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Path classes
set top_cells [get_cells -filter "ref_name != smu_engine" *]
set boundary_pins {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if {[get_name $pin] ne "clk"} {
      lappend boundary_pins $pin
    }
  }
}

proc path_class {path_end} {
  global engines
  set places {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set place top
    foreach engine $engines {
      if {[string match $engine/* $name]} {
        set place $engine
      }
    }
    if {$place ni $places} {
      lappend places $place
    }
  }
  return [expr {[llength $places] == 1 ? [lindex $places 0] : "crossing"}]
}

# The five worst paths of a search in the given class, each as its slack, a
# line and, for the first, its full report. A path end lives only until the
# next search, so only text is kept.
proc worst {check class args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 5 -endpoint_path_count 1 {*}$args] {
    set place [path_class $path_end]
    if {$class eq "any" || $place eq $class} {
      lappend found [list [get_property $path_end slack] $place $path_end]
    }
  }
  if {![llength $found]} {
    finish "FAIL no [dict get {max setup min hold} $check] path of class $class"
  }
  set paths {}
  foreach entry [lrange [lsort -real -index 0 $found] 0 4] {
    lassign $entry slack place path_end
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set text [expr {[llength $paths] ? "" : [captured {sta::report_path_end $path_end}]}]
    lappend paths [list $slack [format "%9.1f  %-9s %s -> %s" $slack $place $start $end] $text]
  }
  return $paths
}

# Timing
set report [open $::env(SMU_REPORT) w]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts $report "Flat timing of smu_top, $corner corner, $mode mode, $clocks"
puts $report "top $::env(SMU_TOP_NETLIST)"
puts $report "    $::env(SMU_TOP_SPEF)"
puts $report "engine $::env(SMU_ENGINE_NETLIST)"
puts $report "    [join [lsort -unique $engine_spefs] {, }]"
puts $report "constraints $sdc"
puts $report "annotated nets inside the engines: [join $annotation {, }]"
puts $report "partly annotated nets: $partial"

set failed {}
set results {}
foreach check {max min} name {setup hold} {
  set worst_slack [expr {[sta::worst_slack_cmd $check] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
  set failing [sta::endpoint_violation_count $check]
  if {$worst_slack < 0} {
    lappend failed $name
  }

  set overall [worst $check any]
  set crossing [worst $check crossing -through $boundary_pins]
  set inside {}
  set per_engine {}
  foreach engine $engines {
    set cells [get_cells $engine/*]
    set found [worst $check $engine -from $cells -to $cells]
    lappend per_engine [format "%s %.1f" $engine [lindex $found 0 0]]
    lappend inside {*}$found
  }
  set inside [lrange [lsort -real -index 0 $inside] 0 4]
  set top_only [worst $check top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]

  lappend results [format "%s %7.1f TNS %9.1f fail %5d cross %7.1f inside %7.1f" $name $worst_slack $total \
    $failing [lindex $crossing 0 0] [lindex $inside 0 0]]

  puts $report ""
  puts $report [format "%s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $name $worst_slack $total $failing]
  foreach heading [list "worst paths (slack ps, class, startpoint -> endpoint)" "worst paths across an engine boundary" \
      "worst paths inside an engine (worst of each: [join $per_engine {, }])" "worst paths inside the top"] \
      paths [list $overall $crossing $inside $top_only] {
    puts $report $heading
    foreach path $paths {
      puts $report [lindex $path 1]
    }
  }
  puts $report ""
  puts $report [lindex $overall 0 2]
  puts $report [lindex $crossing 0 2]
}
close $report

if {[llength $failed]} {
  finish "[join $results {  }]  FAIL [join $failed { and }]"
}
finish "[join $results {  }]  pass"
