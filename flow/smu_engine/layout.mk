# smu_engine: floorplan, placement and clock tree settings

# Floorplan
# 140.4 x 93.15 um, 337 rows in the core; sizing in the floorplan document
export DIE_AREA = 0 0 140.4 93.15
export CORE_AREA = 1.08 1.08 139.32 92.07
export PLACE_DENSITY = 0.62
export MACRO_PLACEMENT_TCL = $(SMU_LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(SMU_LEVEL_DIR)/io.tcl
export PDN_TCL = $(SMU_LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SMU_COMMON_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = $(SMU_COMMON_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SMU_COMMON_DIR)/post_detail_place.tcl
export LAYER_PARASITICS_FILE = $(SMU_COMMON_DIR)/rc.tcl
export SMU_SCAN_PLAN = clk {0 1 2 3}
export SMU_SYNC_FIRST = *stage1*
export SMU_SPARE_SHARE = 2.0
export SMU_SPARE_CLUSTER = block_scale_q 30

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SMU_COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SMU_COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# The worst path runs from u_requant's emit select, a net of some 150 loads
# behind a buffer tree, and detailed routing costs it up to about 40 ps
# against the global route's estimate, so the repair after global routing
# keeps 60 ps of setup in hand, and 10% of slew
# (runs/records/engine_emit_select.rst).
export SETUP_SLACK_MARGIN = 60
export SLEW_MARGIN = 10
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

export SKIP_REPORT_METRICS = 0
