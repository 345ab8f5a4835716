# smu_top: floorplan, placement and clock tree settings

# Floorplan
# 188.46 x 395.28 um; sizing in the floorplan document
export DIE_AREA = 0 0 188.46 395.28
export CORE_AREA = 1.08 1.08 187.38 394.2
export SMU_WEST_STRIP = 39.42
export SMU_SOUTH_STRIP = 5.4
export SMU_ENGINE_CHANNEL = 4.32
export PLACE_DENSITY = 0.55
export MACRO_PLACEMENT_TCL = $(SMU_LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(SMU_LEVEL_DIR)/io.tcl
export PDN_TCL = $(SMU_LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SMU_COMMON_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_TCL = $(SMU_COMMON_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(SMU_LEVEL_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(SMU_COMMON_DIR)/post_detail_place.tcl
export LAYER_PARASITICS_FILE = $(SMU_COMMON_DIR)/rc.tcl
export SMU_SCAN_PLAN = clk {16 17 18} reg_clk {19}
# chains 16 to 18 have both pins on the west edge, so they end there
export SMU_SCAN_RETURN = 16 17 18
export SMU_SYNC_FIRST = *stage1*
export SMU_SPARE_SHARE = 2.0
export SMU_SPARE_CLUSTER = u_regs 30
export SMU_SPARE_PINS = spare_out
export SMU_SPARE_COVER_WEST = 1

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SMU_COMMON_DIR)/pre_cts.tcl
export SMU_EARLY_BLOCKS = smu_engine
export SMU_LEAF_BALANCE = 1
export SMU_HOLD_MEND = 1
export PRE_GLOBAL_ROUTE_TCL = $(SMU_LEVEL_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SMU_LEVEL_DIR)/post_global_route.tcl
export POST_CTS_TCL = $(SMU_LEVEL_DIR)/cts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Detailed routing and the fix stage's clock balances cost the drain's pop
# path 20 to 50 ps against the global route's estimate, and the fix stage
# cannot win it back, so the repair after global routing keeps 60 ps of
# setup in hand (runs/records/top_setup_margin.rst).
export SETUP_SLACK_MARGIN = 60
export SLEW_MARGIN = 40
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
