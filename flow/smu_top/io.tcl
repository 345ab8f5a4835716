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

# Scan
# Each chain's pins stand on the edge nearest its flops, so no scan wire
# crosses the die. Engine k takes chains 4k to 4k+3: scan_in on the west edge
# and scan_out on the east edge, both level with the engine, on M4 because
# the drain stream and the clock hold M6 on the west edge. The engine rows
# are worked out as the macro placement script places them.
smu_place_edge_pins west M4 {scan_en} [expr {$middle + 4.0}] [expr {$middle + 6.0}]
set core [[smu_block] getCoreArea]
set engine_master [[ord::get_db] findMaster smu_engine]
set engine_height [smu_um [$engine_master getHeight]]
set y [expr {[smu_um [$core yMin]] + $::env(SMU_SOUTH_STRIP)}]
for {set engine 0} {$engine < 4} {incr engine} {
  set chains {}
  foreach chain {0 1 2 3} {
    lappend chains [expr {4 * $engine + $chain}]
  }
  set low [expr {$y + $engine_height / 2.0 - 6.0}]
  set high [expr {$y + $engine_height / 2.0 + 6.0}]
  smu_place_edge_pins west M4 [lmap chain $chains {format "scan_in\\\[%d\\\]" $chain}] $low $high
  smu_place_edge_pins east M6 [lmap chain $chains {format "scan_out\\\[%d\\\]" $chain}] $low $high
  set y [expr {$y + $engine_height + $::env(SMU_ENGINE_CHANNEL)}]
}

# The top's own chains on clk are cut into bands by height over the west
# strip, so their pins go on the west edge at the middle of each third. The
# register port's chain on reg_clk stays beside the register block on the
# south edge.
foreach chain {16 17 18} third {0 1 2} {
  set centre [expr {$height * (2 * $third + 1) / 6.0}]
  smu_place_edge_pins west M4 [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"] \
    [expr {$centre - 2.0}] [expr {$centre + 2.0}]
}
smu_place_edge_pins south M5 [list "scan_in\\\[19\\\]" "scan_out\\\[19\\\]"] \
  [expr {$width * 0.3 - 4.0}] [expr {$width * 0.3}]

foreach bterm [[smu_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    smu_fail "port [$bterm getName] has no place on an edge"
  }
}
