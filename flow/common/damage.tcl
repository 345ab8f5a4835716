# A damaged copy for the floorplan check's own test: one west pin moved to
# the east edge, and chain 0's scan_out pin moved to the west edge, away
# from the chain's end
source $::env(SMU_ROOT)/flow/common/util.tcl
read_db $::env(SMU_DB)
set die [[smu_block] getDieArea]
place_pin -pin_name in_valid -layer M4 -location [list [smu_um [$die xMax]] 40.0] \
  -pin_size {0.096 0.024} -force_to_die_boundary -placed_status
place_pin -pin_name {scan_out[0]} -layer M4 -location [list [smu_um [$die xMin]] 60.0] \
  -pin_size {0.096 0.024} -force_to_die_boundary -placed_status
write_db $::env(SMU_DAMAGED)
