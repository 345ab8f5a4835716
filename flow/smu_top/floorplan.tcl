# smu_top macro placement
source $::env(SMU_COMMON_DIR)/util.tcl

set core [[smu_block] getCoreArea]
set core_left [smu_um [$core xMin]]
set core_right [smu_um [$core xMax]]
set core_bottom [smu_um [$core yMin]]
set core_top [smu_um [$core yMax]]

set south_strip $::env(SMU_SOUTH_STRIP)
set west_strip $::env(SMU_WEST_STRIP)
set channel $::env(SMU_ENGINE_CHANNEL)

# Engines
# One column, all R0, west pins towards the west strip. The channels between
# them carry the top's rails and the few nets that cross from west to east.
set engines [smu_insts_of_master smu_engine]
if {[llength $engines] != 4} {
  smu_fail "expected 4 smu_engine, found [llength $engines]"
}
set engine_height [smu_um [[[lindex $engines 0] getMaster] getHeight]]
set engine_x [expr {$core_left + $west_strip}]
set y [expr {$core_bottom + $south_strip}]
foreach engine $engines {
  smu_place_macro $engine $engine_x $y R0
  set y [expr {$y + $engine_height + $channel}]
}

# Gamma/beta store
# One column flush with the west edge of the core, flipped (MY) so that the
# pins face east to the broadcast spine and the engines.
set stores [smu_insts_of_master fakeram_256x128]
if {[llength $stores] != 4} {
  smu_fail "expected 4 fakeram_256x128, found [llength $stores]"
}
set store_height 84.0
set column_bottom [expr {$core_bottom + $south_strip}]
set column_top [expr {$y - $channel}]
set gap [expr {($column_top - $column_bottom - 4 * $store_height) / 3.0}]
set y $column_bottom
foreach store $stores {
  smu_place_macro $store $core_left $y MY
  set y [expr {$y + $store_height + $gap}]
}

foreach inst [concat $engines $stores] {
  $inst setPlacementStatus LOCKED
}

