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
# The hold margin stands just under 0. From a margin of 0 up, hold repair goes
# on padding ends that meet hold narrowly once every miss is mended. At global
# routing that put two to four more buffers before each lane-0 data bit of the
# row-0 result links, which already met a margin of 5 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = -0.1
