# Long hops of the top's clock tree split on a first global route
# (1.2 GHz grade)
# The tree builder places the upper levels of the top's tree in the 4.32 um
# channels between the engines and joins them across the engines. On the
# grade's first global route (GT2, 5_1_grt) the hops from one channel to the
# next took up to 128.7 ps at SS with 387 ps of slew at the far buffer, since
# a BUFx8 drove two such wires (clkbuf_1_0_1_clk_regs to clkbuf_2_0_0 and
# clkbuf_2_1_0), and the writeback gate's branches read 40 to 91 ps a hop. The
# registers under those hops came out 50 to 90 ps after the top's mean, which
# the leaf balance, lifting early leaves only, cannot follow.
# Here every load of a clock net whose wire takes more than smu_hop_limit at
# SS gets a BUFx16f of its own beside the net's driver, so that each long wire
# has a strong driver and the first driver sees only buffer inputs. It runs
# on a global route of its own, before the balances, which then work on the
# split tree.
source $::env(SMU_COMMON_DIR)/util.tcl

set ::smu_hop_limit 40.0
set ::smu_hop_buffer BUFx16f_ASAP7_75t_L

proc smu_hop_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc smu_clock_hops {} {
  set block [smu_block]
  source $::env(SMU_COMMON_DIR)/rc.tcl
  set_propagated_clock [all_clocks]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  # arrivals are read after a full update
  report_worst_slack -max -digits 1
  set hops {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    set driver_pin [smu_hop_pin $driver]
    if {[llength $driver_pin] != 1} { continue }
    set start [get_property $driver_pin arrival_max_rise]
    if {![string is double -strict $start] || abs($start) > 1e6} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} { continue }
      set load_pin [smu_hop_pin $iterm]
      if {[llength $load_pin] != 1} { continue }
      set end [get_property $load_pin arrival_max_rise]
      if {![string is double -strict $end] || abs($end) > 1e6} { continue }
      if {$end - $start > $::smu_hop_limit} {
        lappend hops [list $driver $iterm [expr {$end - $start}] [get_property $load_pin slew_max_rise]]
      }
    }
  }
  set serial 0
  foreach hop $hops {
    lassign $hop driver iterm delay slew
    set driver_inst [$driver getInst]
    lassign [smu_inst_center $driver_inst] x y
    while {[$block findInst clk_hop_$serial] ne "NULL"} { incr serial }
    set buffer [smu_new_inst $::smu_hop_buffer clk_hop_$serial $x $y]
    set net [smu_new_net clk_hop_${serial}_net]
    [$buffer findITerm A] connect [$driver getNet]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts [format "clock hops: %s to %s took %.1f ps (slew %.1f ps), now behind clk_hop_%d" \
      [$driver_inst getName] [[$iterm getInst] getName] $delay $slew $serial]
  }
  puts "clock hops: [llength $hops] hops over $::smu_hop_limit ps split"
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
