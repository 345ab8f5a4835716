# Scale stage held for the B stepping
# The B rule lengthens the requantizer's scale stage by an 8-bit increment in
# spare cells, about 490 ps at SS on the released B engine, so the base must
# keep SMU_SCALE_STAGE_KEEP ps of setup slack there. A max delay of one
# period less that slack makes the repairs treat the stage as critical. It is
# a flow constraint only, tighter than the clock's, and sign-off times the
# stage by the period.
set scale_stage_ends [get_pins -hierarchical -filter "name == D" *block_scale_q*]
if {[llength $scale_stage_ends] == 0} {
  error "scale stage: no register named block_scale_q"
}
set scale_stage_limit [expr {[get_property [get_clocks clk] period] - $::env(SMU_SCALE_STAGE_KEEP)}]
set_max_delay $scale_stage_limit -to $scale_stage_ends
puts "scale stage: max delay $scale_stage_limit ps to [llength $scale_stage_ends] scale register inputs"
