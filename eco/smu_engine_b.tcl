# B stepping of the engine, metal only: scale rule and NaN-scale flag
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/eco/b_parasitics.tcl
load_design $::env(SMU_ECO_START).odb $::env(SMU_ECO_START).sdc

set block [ord::get_db_block]
set eco_report [open $::env(REPORTS_DIR)/eco_engine.txt w]
set eco_is_routed [eco_routed]
set ::eco_violation_partners 1
if {$eco_is_routed} {
  global_route -start_incremental
}
eco_spares

# 1. Scale rule
# The clamped scale x on each block_scale_q D pin gets the carry-in
# c0 = ovf & (block_max_q >= 0) & (x != 254), rippled through alternating
# NAND/NOR stages. x == 254 is x[7:1] all ones, because x never reaches 255.
set requant u_p2_datapath/u_requant
set scale_regs {}
set x {}
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [eco_inst "^$requant/block_scale_q\\\[$bit\\\]\\\$"]
  lappend scale_regs $inst
  lappend x [eco_pin_net $inst D]
}
set max_sign [eco_inst "^$requant/block_max_q\\\[11\\\]\\\$"]
set ovf_reg [eco_inst "^$requant/block_ovf_q\\\$"]
set sat_reg [eco_inst "^$requant/block_sat_q\\\$"]
set sign_n [eco_pin_net $max_sign QN]
set ovf_n [eco_pin_net $ovf_reg QN]
set sat [eco_pin_net $sat_reg D]
set anchor [eco_center $scale_regs]
eco_note [format "eco: scale registers at %.2f %.2f" {*}$anchor]

lassign $x x0 x1 x2 x3 x4 x5 x6 x7
set n17 [eco_gate NAND2 n17 [list $x1 $x7] $anchor]
set n23 [eco_gate NAND2 n23 [list $x2 $x3] $anchor]
set n45 [eco_gate NAND2 n45 [list $x4 $x5] $anchor]
set n67 [eco_gate NAND2 n67 [list $x6 $x7] $anchor]
set upper_a [eco_gate NOR2 upper_a [list $n17 $n23] $anchor]
set upper_b [eco_gate NOR2 upper_b [list $n45 $n67] $anchor]
set ovf [eco_gate INV ovf [list $ovf_n] $anchor]
set no_carry [eco_gate NAND2 no_carry [list $ovf $sign_n] $anchor]
set c0 [eco_gate AOI21 c0 [list $upper_a $upper_b $no_carry] $anchor]

set x1_n [eco_gate INV x1_n [list $x1] $anchor]
set x3_n [eco_gate INV x3_n [list $x3] $anchor]
set x5_n [eco_gate INV x5_n [list $x5] $anchor]
set c1_n [eco_gate NAND2 c1_n [list $c0 $x0] $anchor]
set c2 [eco_gate NOR2 c2 [list $c1_n $x1_n] $anchor]
set c3_n [eco_gate NAND2 c3_n [list $c2 $x2] $anchor]
set c4 [eco_gate NOR2 c4 [list $c3_n $x3_n] $anchor]
set c5_n [eco_gate NAND2 c5_n [list $c4 $x4] $anchor]
set c6 [eco_gate NOR2 c6 [list $c5_n $x5_n] $anchor]
set c7_n [eco_gate NAND2 c7_n [list $c6 $x6] $anchor]

set sum {}
lappend sum [eco_gate XOR2 s0 [list $x0 $c0] $anchor]
lappend sum [eco_gate XNOR2 s1 [list $x1 $c1_n] $anchor]
lappend sum [eco_gate XOR2 s2 [list $x2 $c2] $anchor]
lappend sum [eco_gate XNOR2 s3 [list $x3 $c3_n] $anchor]
lappend sum [eco_gate XOR2 s4 [list $x4 $c4] $anchor]
lappend sum [eco_gate XNOR2 s5 [list $x5 $c5_n] $anchor]
lappend sum [eco_gate XOR2 s6 [list $x6 $c6] $anchor]
lappend sum [eco_gate XNOR2 s7 [list $x7 $c7_n] $anchor]

# A raised block is no longer saturated.
set sat_n [eco_gate INV sat_n [list $sat] $anchor]
set sat_kept [eco_gate NOR2 sat_kept [list $sat_n $c0] $anchor]

foreach inst $scale_regs net $sum {
  eco_move_pin $inst D $net
}
eco_move_pin $sat_reg D $sat_kept

# 2. NaN-scale flag
# flag' = nan | (flag & keep), taken in every cycle, with
# nan  = reset_n & beat_valid & (beat_tag[1:0] != 0) & (beat_scale == 0xFF)
# keep = reset_n & !(beat_valid & beat_tag[2]).
# Holding the flag through cycles without beat_valid is the RTL's enable.
# Both terms are formed by the port registers and travel to a spare flop by
# the pin, so that the output path stays short and no base net grows long.
# The flop holds the complement, so that its QN is the flag.
set scale_bits {}
set scale_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [eco_inst "^beat_scale\\\[$bit\\\]\\\$"]
  lappend scale_bits $inst
  lappend scale_n [eco_pin_net $inst QN]
}
set valid_n [eco_pin_net [eco_inst {^beat_valid\$}] QN]
set tag0_n [eco_pin_net [eco_inst {^beat_tag\[0\]\$}] QN]
set tag1_n [eco_pin_net [eco_inst {^beat_tag\[1\]\$}] QN]
set tag2_n [eco_pin_net [eco_inst {^beat_tag\[2\]\$}] QN]
set reset_n_n [eco_pin_net [eco_inst {^reset_n\$}] QN]
set inputs [eco_center $scale_bits]
eco_note [format "eco: beat_scale registers at %.2f %.2f" {*}$inputs]

lassign $scale_n s0 s1 s2 s3 s4 s5 s6 s7
set a01 [eco_gate NOR2 a01 [list $s0 $s1] $inputs]
set a23 [eco_gate NOR2 a23 [list $s2 $s3] $inputs]
set a45 [eco_gate NOR2 a45 [list $s4 $s5] $inputs]
set a67 [eco_gate NOR2 a67 [list $s6 $s7] $inputs]
set b03_n [eco_gate NAND2 b03_n [list $a01 $a23] $inputs]
set b47_n [eco_gate NAND2 b47_n [list $a45 $a67] $inputs]
set all_ones [eco_gate NOR2 all_ones [list $b03_n $b47_n] $inputs]
set live [eco_gate NOR2 live [list $valid_n $reset_n_n] $inputs]
set live_n [eco_gate INV live_n [list $live] $inputs]
set kept [eco_gate AOI21 kept [list $tag0_n $tag1_n $live_n] $inputs]
set nan_n [eco_gate NAND2 nan_n [list $all_ones $kept] $inputs]
set first [eco_gate NOR2 first [list $valid_n $tag2_n] $inputs]
set keep [eco_gate NOR2 keep [list $first $reset_n_n] $inputs]

set port [$block findBTerm spare_out]
set flop [eco_flop [eco_pin_center $port] clk]
set near [smu_inst_center $flop]

# Both terms cross the block from the port registers (some 135 um), which a
# x1 gate drives with 376 ps of slew at SS, so they are repeated every 40 um.
set nan_n [eco_repeat nan_n $nan_n $near 40]
set keep [eco_repeat keep $keep $near 40]

set flag [eco_pin_net $flop QN]
set hold_n [eco_gate NAND2 hold_n [list $flag $keep] $near]
set next [eco_gate NAND2 next [list $nan_n $hold_n] $near]
set next_n [eco_gate INV next_n [list $next] $near]
eco_move_pin $flop D $next_n

# The pin leaves its tie cell for a spare buffer by the pin, fed from the
# flop's QN net, which also feeds the next flop of the scan chain. The tie
# cell keeps its net, renamed, and its V1 via on a stub (eco_stubs).
set port_net [$port getNet]
$port disconnect
$port_net rename spare_out_tie
lappend ::eco_touched $port_net
eco_note "eco: the tie cell of spare_out keeps its net as spare_out_tie"
$port connect [eco_gate BUF spare_out [list $flag] [eco_pin_center $port]]

eco_route $::env(REPORTS_DIR)/eco_engine

# B database, for the flow's final report and GDS
set global_only [expr {[info exists ::env(SMU_ECO_GLOBAL_ONLY)] && $::env(SMU_ECO_GLOBAL_ONLY)}]
if {!$global_only} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  eco_b_parasitics $::env(REPORTS_DIR)/eco_engine
}

# Timing of the new logic
if {$eco_is_routed} {
  set_propagated_clock [all_clocks]
}
set scale_ends [get_pins -hierarchical -filter "name == D" *u_requant/block_s*_q*]
report_checks -corner slow -path_delay max -to $scale_ends -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_engine_timing.rpt
report_checks -corner slow -path_delay max -to [get_ports spare_out] -format full_clock_expanded -digits 1 \
  >> $::env(REPORTS_DIR)/eco_engine_timing.rpt
eco_slack "scale stage (block_scale_q, block_sat_q) at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -to $scale_ends]
eco_slack "scale stage through the carry-in at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -through [get_nets eco_b_c0] -to $scale_ends]
eco_slack "scale stage hold at the fast corner" \
  [find_timing_paths -corner fast -path_delay min -to $scale_ends]
eco_slack "NaN flag into [$flop getName] at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -to [get_pins [$flop getName]/D]]
eco_slack "NaN flag hold at the fast corner" \
  [find_timing_paths -corner fast -path_delay min -to [get_pins [$flop getName]/D]]
eco_slack "spare_out at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -to [get_ports spare_out]]

close $eco_report
