# B stepping of the top, metal only
# The four engines' spare_out pins are ORed into a sticky STATUS.NAN_SCALE
# (bit 1), held in a spare flop by the register block and cleared by a write
# of 1. Its read joins the read data register of bit 1.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
load_design $::env(SMU_ECO_START).odb $::env(SMU_ECO_START).sdc

set block [ord::get_db_block]
set eco_report [open $::env(REPORTS_DIR)/eco_top.txt w]
set eco_is_routed [eco_routed]
if {$eco_is_routed} {
  global_route -start_incremental
}
eco_spares

# nets by name, with the backslashes of escaped brackets removed
proc eco_net_named {name} {
  foreach net [$::block getNets] {
    if {[string map {\\ ""} [$net getName]] eq $name} { return $net }
  }
  smu_fail "eco: no net $name"
}

# Engine pins
set spare_out {}
set pins {}
for {set engine 0} {$engine < 4} {incr engine} {
  set iterm [[eco_inst "^u_engine$engine\$"] findITerm spare_out]
  if {[$iterm getNet] eq "NULL"} {
    [smu_new_net eco_b_spare_out_$engine] connect $iterm
  }
  lappend spare_out [$iterm getNet]
  lappend pins [eco_pin_center $iterm]
}

# Register block
set read_reg [eco_inst {^u_regs/read_data\[1\]\$}]
set read_next [eco_pin_net $read_reg D]
set acknowledge_n [eco_pin_net [eco_inst {^u_regs/acknowledge\$}] QN]
set request [eco_net_named u_regs/request_seen]
set write_enable [eco_net_named u_regs/access_we]
set write_bit [eco_net_named {u_regs/access_wdata[1]}]
set index {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend index [eco_net_named "u_regs/access_index\[$bit\]"]
}
set reset_n [eco_net_named register_rst_n]
set cluster {}
foreach inst [$block getInsts] {
  if {[string match spare_c_* [$inst getName]]} { lappend cluster $inst }
}
set anchor [eco_center $cluster]
eco_note [format "eco: spare cluster of the register block at %.2f %.2f" {*}$anchor]

# OR of the four pins, a pair at a time next to the engines
lassign $spare_out so0 so1 so2 so3
lassign $pins p0 p1 p2 p3
set low_pair [list [expr {([lindex $p0 0] + [lindex $p1 0]) / 2}] [expr {([lindex $p0 1] + [lindex $p1 1]) / 2}]]
set high_pair [list [expr {([lindex $p2 0] + [lindex $p3 0]) / 2}] [expr {([lindex $p2 1] + [lindex $p3 1]) / 2}]]
set none_low [eco_gate NOR2 none_low [list $so0 $so1] $low_pair]
set none_high [eco_gate NOR2 none_high [list $so2 $so3] $high_pair]
set scale_nan [eco_gate NAND2 scale_nan [list $none_low $none_high] $anchor]

# STATUS access: request_seen & !acknowledge, index 2
lassign $index i0 i1 i2 i3 i4 i5 i6 i7 i8 i9 i10 i11 i12 i13
set z23 [eco_gate NOR2 z23 [list $i2 $i3] $anchor]
set z45 [eco_gate NOR2 z45 [list $i4 $i5] $anchor]
set z67 [eco_gate NOR2 z67 [list $i6 $i7] $anchor]
set z89 [eco_gate NOR2 z89 [list $i8 $i9] $anchor]
set z1011 [eco_gate NOR2 z1011 [list $i10 $i11] $anchor]
set z1213 [eco_gate NOR2 z1213 [list $i12 $i13] $anchor]
set y27_n [eco_gate NAND2 y27_n [list $z23 $z45] $anchor]
set y811_n [eco_gate NAND2 y811_n [list $z67 $z89] $anchor]
set y1213_n [eco_gate NAND2 y1213_n [list $z1011 $z1213] $anchor]
set i0_n [eco_gate INV i0_n [list $i0] $anchor]
set low_index_n [eco_gate NAND2 low_index_n [list $i1 $i0_n] $anchor]
set access_n [eco_gate NAND2 access_n [list $request $acknowledge_n] $anchor]
set upper_zero [eco_gate NOR2 upper_zero [list $y27_n $y811_n] $anchor]
set rest_zero [eco_gate NOR2 rest_zero [list $y1213_n $low_index_n] $anchor]
set index_match_n [eco_gate NAND2 index_match_n [list $upper_zero $rest_zero] $anchor]
set status [eco_gate NOR2 status [list $index_match_n $access_n] $anchor]
set status_n [eco_gate INV status_n [list $status] $anchor]

# Sticky bit: next = reset_n & (scale_nan | (q & !clear)), clear = status & we & wdata[1].
# The flop holds next itself, so its QN is !q.
set flop [eco_flop $anchor clk]
set q_n [eco_pin_net $flop QN]
set write_n [eco_gate NAND2 write_n [list $write_enable $write_bit] $anchor]
set clear [eco_gate NOR2 clear [list $status_n $write_n] $anchor]
set hold [eco_gate NOR2 hold [list $q_n $clear] $anchor]
set keep_n [eco_gate NOR2 keep_n [list $scale_nan $hold] $anchor]
set reset [eco_gate INV reset [list $reset_n] $anchor]
set next [eco_gate NOR2 next [list $keep_n $reset] $anchor]
eco_move_pin $flop D $next

# Read: read_data[1] takes q where STATUS is read, and its old next value elsewhere.
set read_bit [eco_gate NOR2 read_bit [list $status_n $q_n] $anchor]
set read_next_n [eco_gate NOR2 read_next_n [list $read_next $read_bit] $anchor]
set read_next_b [eco_gate INV read_next_b [list $read_next_n] $anchor]
eco_move_pin $read_reg D $read_next_b

eco_route $::env(REPORTS_DIR)/eco_top_drc.rpt

# Timing of the new logic
if {$eco_is_routed} {
  set_propagated_clock [all_clocks]
}
report_checks -corner slow -path_delay max -to [get_pins [$flop getName]/D] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_top_timing.rpt
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_cells -hierarchical *read_data*] -filter "name == D"] \
  -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/eco_top_timing.rpt
eco_slack "NAN_SCALE from the engines at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -to [get_pins [$flop getName]/D]]
eco_slack "NAN_SCALE hold at the fast corner" \
  [find_timing_paths -corner fast -path_delay min -to [get_pins [$flop getName]/D]]
eco_slack "read data at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -through [get_nets eco_b_read_next_b]]

# B database, for the flow's final report and GDS
close $eco_report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
