# smu_engine macro placement
source $::env(SMU_COMMON_DIR)/util.tcl

set core [[smu_block] getCoreArea]
set core_left [smu_um [$core xMin]]
set core_right [smu_um [$core xMax]]
set core_bottom [smu_um [$core yMin]]
set core_top [smu_um [$core yMax]]

# Row banks
# Two mirrored pairs flush with the north edge. In each pair the left bank is
# flipped (MY) so that both pin edges face the pair's channel, which is sized
# for five hold buffers and a register on each of the 139 pins of both banks.
set bank_width 16.72
set bank_height 42.0
set channel 10.8
set edge_gap 13.0
set banks [smu_insts_of_master fakeram_256x64]
if {[llength $banks] != 4} {
  smu_fail "expected 4 fakeram_256x64, found [llength $banks]"
}
# place_macro puts the pins on M4 tracks, which can lift a bank by half a
# pitch, so the banks start one pitch below the edge.
set bank_y [expr {$core_top - $bank_height - 0.048}]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_left [list [expr {$core_left + $edge_gap}] \
                    [expr {$core_right - $edge_gap - $pair_width}]]
foreach pair {0 1} {
  set x [lindex $pair_left $pair]
  smu_place_macro [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
  smu_place_macro [lindex $banks [expr {2 * $pair + 1}]] \
    [expr {$x + $bank_width + $channel}] $bank_y R0
}

# Scale register file
# Flush with the south edge between the pass-1 logic on the west and the
# requantizer on the east, pins facing west.
set scales [smu_insts_of_master fakeregfile_64x64]
if {[llength $scales] != 1} {
  smu_fail "expected 1 fakeregfile_64x64, found [llength $scales]"
}
set scales_x [expr {($core_left + $core_right) / 2.0 - 4.18}]
smu_place_macro [lindex $scales 0] $scales_x $core_bottom R0

# The macros are placed, so the macro placer that runs after this script
# gets nothing to do.
foreach inst [concat $banks $scales] {
  $inst setPlacementStatus LOCKED
}
