# Placement report: slack at the slow corner, worst paths, cells, utilization
# and the SLVT share, written to runs/LEVEL_place.txt
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_COMMON_DIR)/util.tcl
set stage [expr {[info exists ::env(SMU_REPORT_STAGE)] ? $::env(SMU_REPORT_STAGE) : "3_place"}]
load_design $stage.odb [expr {$stage eq "1_synth" ? "1_synth.sdc" : "$stage.sdc"}]
source $::env(SMU_COMMON_DIR)/rc.tcl
if {$stage ne "1_synth"} {
  estimate_parasitics -placement
}

set level $::env(DESIGN_NAME)
set out [open [expr {[info exists ::env(SMU_REPORT)] ? $::env(SMU_REPORT) : "$::env(SMU_ROOT)/runs/${level}_place.txt"}] w]

proc line {out args} {
  puts $out [join $args]
  puts [join $args]
}

set clocks [expr {[string match {[13]_*} $stage] ? "ideal clocks" : "propagated clocks"}]
line $out "$level at $stage, $clocks, slow corner with the SDC's derates and uncertainty"
line $out ""

# slack
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
line $out [format "setup WNS %8.1f ps" [expr {$wns * 1e12}]]
line $out [format "setup TNS %8.1f ps" [expr {$tns * 1e12}]]
line $out [format "hold WNS  %8.1f ps" [expr {$hold * 1e12}]]
set failing 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr failing
}
line $out "failing setup endpoints $failing"
line $out ""

# worst paths
line $out "worst setup paths (slack ps, stages, startpoint -> endpoint)"
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_reg [regsub {/[^/]+$} $start ""]
  set end_reg [regsub {/[^/]+$} $end ""]
  set key "[regsub -all {\[\d+\]} $start_reg {[*]}] [regsub -all {\[\d+\]} $end_reg {[*]}]"
  if {[dict exists $seen $key]} { continue }
  dict set seen $key 1
  set stages 0
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && [string first / $pin_name] >= 0} {
      incr stages
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  line $out [format "%8.1f %3d  %s -> %s" [get_property $path_end slack] $stages $start $end]
  line $out "              [join [lrange $cells 0 24] { }]"
  if {[dict size $seen] >= 15} { break }
}
line $out ""

# cells
set counts [dict create total 0 flops 0 buffers 0 taps 0 spares 0 macros 0 L 0 R 0 SL 0]
foreach inst [[smu_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { dict incr counts macros; continue }
  if {[$master isFiller]} { continue }
  dict incr counts total
  if {[string match TAPCELL* $name]} { dict incr counts taps }
  if {[string match spare_* [$inst getName]]} { dict incr counts spares }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set total [dict get $counts total]
line $out "standard cells $total (flops [dict get $counts flops], buffers [dict get $counts buffers], taps [dict get $counts taps], spares [dict get $counts spares]), macros [dict get $counts macros]"
line $out [format "Vt: LVT %d  RVT %d  SLVT %d (SLVT %.1f%%)" [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

set area [smu_utilization]
line $out [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2, utilization %.1f%%" \
  [dict get $area core] [dict get $area macros] [dict get $area cells] [expr {100 * [dict get $area utilization]}]]
close $out

# full reports beside the database
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/smu_place_paths.rpt
