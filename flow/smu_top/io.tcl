# smu_top pins
source $::env(SMU_COMMON_DIR)/util.tcl

set die [[smu_block] getDieArea]
set width [smu_um [$die dx]]
set height [smu_um [$die dy]]
set middle [expr {$height / 2.0}]

# West: the drain stream on M6 over the gamma/beta store, clock and reset in the middle
smu_place_edge_pins west M6 {drn_valid drn_ready} [expr {$middle - 30.0}] [expr {$middle - 26.0}]
smu_place_edge_pins west M6 {clk rst_n} [expr {$middle - 2.0}] [expr {$middle + 2.0}]
smu_place_edge_pins west M6 {drn_data*} [expr {$middle - 120.0}] [expr {$middle - 32.0}]

# East: the writeback stream
# A band centred on the die, with wb_valid and wb_ready in its middle, because
# wb_ready enables the output registers and the FIFO from its pin and has only
# 499 ps left after its 410 ps input delay.
set writeback {}
for {set bit 0} {$bit < 88} {incr bit} {
  lappend writeback "wb_data\\\[$bit\\\]"
}
lappend writeback wb_valid wb_ready
for {set bit 88} {$bit < 176} {incr bit} {
  lappend writeback "wb_data\\\[$bit\\\]"
}
smu_place_edge_pins east M4 $writeback [expr {$middle - 110.0}] [expr {$middle + 110.0}]

# South: the register port
smu_place_edge_pins south M5 {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*} \
  [expr {$width * 0.3}] [expr {$width - 10.0}]

# North: scan
smu_place_edge_pins north M5 {scan_en scan_in* scan_out*} [expr {$width * 0.3}] [expr {$width - 10.0}]

foreach bterm [[smu_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    smu_fail "port [$bterm getName] has no place on an edge"
  }
}
