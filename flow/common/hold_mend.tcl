# Hold misses that repair left
# repair_timing stops on a few endpoints with RSZ-0064, mostly scan inputs
# whose driver also feeds functional logic. Each such endpoint gets delay
# buffers in front of its own pin, enough for the margin at the fast corner
# and no more than its setup slack at the slow corner allows.
source $::env(SMU_COMMON_DIR)/util.tcl

set ::smu_mend_buffer BUFx2_ASAP7_75t_R
set ::smu_mend_step 10.0
set ::smu_mend_slow_step 45.0

proc smu_hold_mend {margin} {
  set serial 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1 -sort_by_slack]
    # names and slacks first: a later search frees these paths
    set targets {}
    foreach path $ends {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} { continue }
      lappend targets [list [get_full_name $pin] [get_property $path slack]]
    }
    set mended 0
    set worst 0.0
    foreach target $targets {
      lassign $target name slack
      set worst [expr {min($worst, $slack)}]
      set count [expr {max(1, int(ceil(($margin - $slack) / $::smu_mend_step)))}]
      set setup_path [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
      if {[llength $setup_path] > 0} {
        set setup_slack [get_property [lindex $setup_path 0] slack]
        set count [expr {min($count, int(floor($setup_slack / $::smu_mend_slow_step)))}]
      }
      if {$count < 1} { continue }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::smu_mend_buffer -load_pins [get_pins $name] \
          -buffer_name hold_mend_$serial -net_name hold_mend_net_$serial
        incr serial
      }
      incr mended
    }
    puts [format "hold mend: round %d, %d endpoints below %.1f ps (worst %.1f ps)" $round $mended $margin $worst]
    if {$mended == 0} { break }
    estimate_parasitics -placement
  }
}
