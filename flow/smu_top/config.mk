# smu_top, four hardened engines and the top's own logic

export PLATFORM = asap7
export DESIGN_NAME = smu_top
export DESIGN_NICKNAME = smu_top

export SMU_LEVEL_DIR = $(SMU_ROOT)/flow/smu_top
export SMU_COMMON_DIR = $(SMU_ROOT)/flow/common

# Synthesis
# The engine is a black box through its abstract's Liberty.
export VERILOG_FILES = $(SMU_RTL_FILES)
export SDC_FILE = $(SMU_ROOT)/flow/sdc/smu_top.sdc
export SMU_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(SMU_CLK_PERIOD)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SMU_ENGINE_ABSTRACT)/smu_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SMU_ENGINE_ABSTRACT)/smu_engine_slow.lib
export ADDITIONAL_GDS = $(SMU_ENGINE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SMU_ENGINE_ABSTRACT)/smu_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SMU_ENGINE_ABSTRACT)/smu_engine_fast.lib
# typical view for the hand-off
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                       $(SMU_ENGINE_ABSTRACT)/smu_engine_typ.lib

include $(SMU_LEVEL_DIR)/layout.mk

# Speed grade, after the level's own settings so that it can change them
include $(SMU_ROOT)/flow/grade/$(SMU_GRADE).mk
-include $(SMU_LEVEL_DIR)/grade_$(SMU_GRADE).mk
