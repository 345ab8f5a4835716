# B stepping of the top, metal only: STATUS.NAN_SCALE and revision 0x02
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
source $::env(SMU_ROOT)/eco/b_parasitics.tcl
source $::env(SMU_ROOT)/eco/b_guides.tcl
load_design $::env(SMU_ECO_START).odb $::env(SMU_ECO_START).sdc

set block [ord::get_db_block]
set eco_report [open $::env(REPORTS_DIR)/eco_top.txt w]
set eco_is_routed [eco_routed]
set ::eco_violation_partners 1
if {$eco_is_routed} {
  global_route -start_incremental
}
eco_spares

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
# Every input of the decode is a register's QN, so the index bits come in
# inverted and the request and acknowledge as request_n and acknowledge_n.
set read_reg [eco_inst {^u_regs/read_data\[1\]\$}]
set read_next [eco_pin_net $read_reg D]
set acknowledge_n [eco_pin_net [eco_inst {^u_regs/acknowledge\$}] QN]
set request_n [eco_pin_net [eco_inst {^u_regs/u_request_sync/q\$}] QN]
set index_n {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend index_n [eco_pin_net [eco_inst "^u_regs/u_port/access_index\\\[$bit\\\]\\\$"] QN]
}
set cluster {}
foreach inst [$block getInsts] {
  if {[string match spare_c_* [$inst getName]]} { lappend cluster $inst }
}
set anchor [eco_center $cluster]
eco_note [format "eco: spare cluster of the register block at %.2f %.2f" {*}$anchor]

# OR of the four pins
# The engines are taken from the farthest from the register block to the
# nearest. Each pair is ORed beside its nearer engine's pin, and the far pair's
# result is buffered again at every pin it passes, so that no spare drives
# more than the run from one engine to the next. The x1 gates alone gave slews
# of 300 ps on those runs.
set order [lsort -real -decreasing -index 1 [lmap engine {0 1 2 3} {
  lassign [lindex $pins $engine] x y
  list $engine [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
}]]
set flags {}
set near {}
foreach item $order {
  lappend flags [lindex $spare_out [lindex $item 0]]
  lappend near [lindex $pins [lindex $item 0]]
}
lassign $flags f0 f1 f2 f3
lassign $near p0 p1 p2 p3
set f0_b [eco_gate BUF f0_b [list $f0] $p0]
set none01 [eco_gate NOR2 none01 [list $f0_b $f1] $p1]
set none01_b1 [eco_gate BUF none01_b1 [list $none01] $p1]
set none01_b2 [eco_gate BUF none01_b2 [list $none01_b1] $p2]
set none01_b3 [eco_gate BUF none01_b3 [list $none01_b2] $p3]
set f2_b [eco_gate BUF f2_b [list $f2] $p2]
set none23 [eco_gate NOR2 none23 [list $f2_b $f3] $p3]
set none23_b [eco_gate BUF none23_b [list $none23] $p3]
set scale_nan [eco_gate NAND2 scale_nan [list $none01_b3 $none23_b] $anchor]
# Each run from one engine's pin to the next, and the last to the register
# block, goes on M6 and M7 (eco/b_guides.tcl).
set ::eco_b_lift_nets [list {*}$flags $f0_b $none01 $none01_b1 $none01_b2 $none01_b3 $f2_b $none23 $none23_b \
  $scale_nan]

# STATUS access: request_seen & !acknowledge & index == 2
lassign $index_n i0 i1 i2 i3 i4 i5 i6 i7 i8 i9 i10 i11 i12 i13
set z0 [eco_gate NAND2 z0 [list $i0 $acknowledge_n] $anchor]
set z23 [eco_gate NAND2 z23 [list $i2 $i3] $anchor]
set z45 [eco_gate NAND2 z45 [list $i4 $i5] $anchor]
set z67 [eco_gate NAND2 z67 [list $i6 $i7] $anchor]
set z89 [eco_gate NAND2 z89 [list $i8 $i9] $anchor]
set z1011 [eco_gate NAND2 z1011 [list $i10 $i11] $anchor]
set z1213 [eco_gate NAND2 z1213 [list $i12 $i13] $anchor]
set y03 [eco_gate NOR2 y03 [list $z0 $z23] $anchor]
set y47 [eco_gate NOR2 y47 [list $z45 $z67] $anchor]
set y811 [eco_gate NOR2 y811 [list $z89 $z1011] $anchor]
set y1213 [eco_gate NOR2 y1213 [list $z1213 $i1] $anchor]
set x07_n [eco_gate NAND2 x07_n [list $y03 $y47] $anchor]
set x813_n [eco_gate NAND2 x813_n [list $y811 $y1213] $anchor]
set at_status [eco_gate NOR2 at_status [list $x07_n $x813_n] $anchor]
set at_status_n [eco_gate INV at_status_n [list $at_status] $anchor]
set status [eco_gate NOR2 status [list $at_status_n $request_n] $anchor]

# Read: read_data[1] takes the flag where STATUS is read, and its old next
# value elsewhere. STATUS bit 1 was zero in the base, so an OR is enough.
set read_bit_n [eco_gate NAND2 read_bit_n [list $status $scale_nan] $anchor]
set read_next_n [eco_gate INV read_next_n [list $read_next] $anchor]
set read_next_b [eco_gate NAND2 read_next_b [list $read_next_n $read_bit_n] $anchor]
eco_move_pin $read_reg D $read_next_b

# Revision
# Each load of a changed bit takes the nearest revision tie cell of its new
# value. A bit's unloaded cell can lie anywhere (on T12 bit 0's TIELO is
# about 370 um from u_regs, which gave 978 ps of slew), while the bit that
# changes the other way has one by the register block. All loads are listed
# before any is moved, so that such a swap does not move a load twice.
set base_revision 0x01
set revision 0x02
set ties [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[regexp {u_revision/g_bit\[\d+\]\.u_(high|low)} [string map {\\ ""} [$inst getName]] -> kind]} {
    dict lappend ties [expr {$kind eq "high"}] $inst
  }
}
set moves {}
for {set bit 0} {$bit < 8} {incr bit} {
  if {!((($base_revision ^ $revision) >> $bit) & 1)} { continue }
  set from [expr {($base_revision >> $bit) & 1 ? "u_high" : "u_low"}]
  set loads 0
  foreach inst [$block getInsts] {
    if {![regexp "u_revision/g_bit\\\[$bit\\\]\\.$from" [string map {\\ ""} [$inst getName]]]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend moves [list $load [expr {($revision >> $bit) & 1}] $bit]
          incr loads
        }
      }
    }
  }
  if {$loads == 0} {
    smu_fail "eco: revision bit $bit has no load on its $from cells"
  }
}
foreach move $moves {
  lassign $move load value bit
  lassign [smu_inst_center [$load getInst]] lx ly
  set tie ""
  set tie_distance 1e9
  foreach inst [dict get $ties $value] {
    lassign [smu_inst_center $inst] tx ty
    set distance [expr {abs($tx - $lx) + abs($ty - $ly)}]
    if {$distance < $tie_distance} {
      set tie $inst
      set tie_distance $distance
    }
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [smu_new_net eco_b_revision_$bit]
    $output connect $net
  }
  eco_move_pin [$load getInst] [[$load getMTerm] getName] $net
  eco_note [format "eco: revision bit %d, %s/%s to %s (%d), %.1f um" $bit [[$load getInst] getName] \
    [[$load getMTerm] getName] [$tie getName] $value $tie_distance]
}

eco_route $::env(REPORTS_DIR)/eco_top

# B database, for the flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_b_parasitics $::env(REPORTS_DIR)/eco_top

# Timing of the new logic
if {$eco_is_routed} {
  set_propagated_clock [all_clocks]
}
report_checks -corner slow -path_delay max -through [get_nets eco_b_scale_nan] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_top_timing.rpt
report_checks -corner slow -path_delay max -to [get_pins [$read_reg getName]/D] -format full_clock_expanded \
  -digits 1 >> $::env(REPORTS_DIR)/eco_top_timing.rpt
eco_slack "NAN_SCALE from the engines to read_data at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -through [get_nets eco_b_scale_nan]]
eco_slack "read data at the slow corner" \
  [find_timing_paths -corner slow -path_delay max -through [get_nets eco_b_read_next_b]]
eco_slack "read data hold at the fast corner" \
  [find_timing_paths -corner fast -path_delay min -through [get_nets eco_b_read_next_b]]

close $eco_report
