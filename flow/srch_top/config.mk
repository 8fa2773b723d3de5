export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = srch_top
export DESIGN_NICKNAME = srch_top
export PLATFORM = asap7

# LIBRARIES
# The slice enters as a hardened block, by the views of its own layout.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export BLOCK_VIEWS = $(PROJECT_DIR)/build/srch_slice/abstract
export ADDITIONAL_LEFS = $(BLOCK_VIEWS)/srch_slice.lef
export ADDITIONAL_LIBS = $(BLOCK_VIEWS)/srch_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BLOCK_VIEWS)/srch_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BLOCK_VIEWS)/srch_slice_fast.lib

# SYNTHESIS
export SDC_FILE = $(PROJECT_DIR)/constraints/srch_top.sdc
export RTL_FILE_LIST ?= $(PROJECT_DIR)/rtl/top.f
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_LEF_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# STAGES
include $(PROJECT_DIR)/flow/srch_top/floorplan.mk
include $(PROJECT_DIR)/flow/srch_top/place.mk
include $(PROJECT_DIR)/flow/srch_top/cts.mk
include $(PROJECT_DIR)/flow/srch_top/route.mk
include $(PROJECT_DIR)/flow/srch_top/final.mk
