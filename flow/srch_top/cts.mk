# CLOCK TREE
# The stock tree builder serves the band. The slices hang on a trunk of our
# own in the central channel, and the timing repair runs after both, once the
# constraints are read again behind the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_DIR)/constraints/srch_top.sdc

# TREE CELLS
# Tree buffers are SLVT, as in the slice. The band's registers wait for the
# slices' own latency, so every stage saved shortens what the port budgets
# pay for in OCV.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# REPAIR MARGINS
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
