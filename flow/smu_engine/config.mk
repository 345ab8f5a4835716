# smu_engine, hardened row engine

export PLATFORM = asap7
export DESIGN_NAME = smu_engine
export DESIGN_NICKNAME = smu_engine

export SMU_LEVEL_DIR = $(SMU_ROOT)/flow/smu_engine
export SMU_COMMON_DIR = $(SMU_ROOT)/flow/common

# Synthesis
export VERILOG_FILES = $(SMU_RTL_FILES)
export SDC_FILE = $(SMU_ROOT)/flow/sdc/smu_engine.sdc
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
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The macros have a typical view only and stand in both lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical view of the abstract, for sign-off's power and drop at the top
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(SMU_LEVEL_DIR)/layout.mk

# Speed grade, after the level's own settings so that it can change them
include $(SMU_ROOT)/flow/grade/$(SMU_GRADE).mk
-include $(SMU_LEVEL_DIR)/grade_$(SMU_GRADE).mk
