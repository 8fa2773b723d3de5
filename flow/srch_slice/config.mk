export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = srch_slice
export DESIGN_NICKNAME = srch_slice
export PLATFORM = asap7

# LIBRARIES
# The first threshold gives flops, clock buffers, taps and ties.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# LAYERS
# Signals route on M2 to M6 and the supply pins are on M6. The platform
# prices clock wires far above what M4 and M5 give, so estimates read a file
# of their own.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/slice_wire_rc.tcl

# SYNTHESIS
export SDC_FILE = $(PROJECT_DIR)/constraints/srch_slice.sdc
export RTL_FILE_LIST ?= $(PROJECT_DIR)/rtl/slice.f
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_LEF_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# STAGES
include $(PROJECT_DIR)/flow/srch_slice/floorplan.mk
include $(PROJECT_DIR)/flow/srch_slice/place.mk
include $(PROJECT_DIR)/flow/srch_slice/cts.mk
include $(PROJECT_DIR)/flow/srch_slice/grt.mk

# REPORTS
export SKIP_REPORT_METRICS = 0
