# CLOCK TREE
# The SRAM clock pins are set aside for the build and hung on the register
# tree after it. Timing is repaired in the hook, after the constraints are
# read again against the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(PROJECT_DIR)/constraints/srch_slice.sdc

# REPAIR MARGINS
# The SRAM inputs ask about 50 ps of hold at every corner. Hold is padded
# 10 ps past each check, as flat timing with the top reads hold inside the
# slice some 5 ps worse than the slice alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# REGISTER BRANCH
# Inputs whose first register has both the budget and the hold padding to
# meet. The hooks swap cells on these branches to SLVT where setup fails.
export REGISTER_BRANCH_PORTS = rst_n slice_id[*] bc_in_valid bc_in_data[*] res_out_ready[0]

# TREE CELLS
# Tree buffers are SLVT, which took the latency from 280 to 190 ps, and every
# port budget pays a share of the latency in OCV.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# SRAM CLOCKS
# Every SRAM is clocked through a clock gate of its own, whose delay is
# estimated for the first round of placing its buffer. The buffer drives only
# the wire on to the gate. A BUFx6f loads its tree net half as much as a
# BUFx12f, which matters because most SRAM buffers share one net. Aimed 25 ps
# before the registers' mean, six SRAMs ended 14 to 40 ps after it and their
# inputs took 2,737 hold buffers. Aimed 50 ps before, every SRAM takes the
# earliest tap within reach and is clocked 16 ps before to 8 ps after the
# mean, and the hold buffers are 1,328.
export SRAM_CLOCKS = 11
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
export SRAM_CLOCK_LEAD = 50
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_SL
export SRAM_GATE_DELAY = 20

# REGISTER BRANCH CLOCKS
# The register branch's first registers move to leaf nets within reach whose
# clock comes nearest the registers' mean at both corners, counting the wire
# at 0.2 ps/um, if that gains 2 ps; at most 4 move to any one leaf.
export BRANCH_CLOCK_REACH = 20
export BRANCH_CLOCK_WIRE = 0.2
export BRANCH_CLOCK_GAIN = 2
export BRANCH_CLOCK_SHARE = 4
