# smu_engine pins
source $::env(SMU_COMMON_DIR)/util.tcl

set die [[smu_block] getDieArea]
set height [smu_um [$die dy]]

# West: the top's distributor, gamma/beta spine and shared unit, then the clock and scan
smu_place_edge_pins west M4 {
  ctl_* st_valid st_kind st_nan st_blocks st_ref st_sum st_sumsq st_factor st_mean
  in_valid in_tag in_scale in_data gb_data clk rst_n scan_en scan_in
} 1.5 [expr {$height - 1.5}]

# East: output slot to the merge, scan outputs and the spare output
smu_place_edge_pins east M4 {
  out_valid out_tag out_scale out_data out_sat scan_out spare_out
} 1.5 [expr {$height - 1.5}]

# every port must have been placed by one of the lists above
foreach bterm [[smu_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    smu_fail "port [$bterm getName] has no place on an edge"
  }
}
