# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# The slices enter the stream as their own final layout.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/srch_slice/final/srch_slice.gds
