GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# SYNTHESIS
# The script reads its inputs from the environment that the stage exports.
SYNTH_CMD = $(GATESYN) tools/synth.tcl
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001'

# LAYOUT
# The stock flow's scripts run on the layout tool, which takes OpenROAD's commands.
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl

# PICTURES
# The layout tool draws no picture, so a DEF is drawn in OpenROAD.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# LAYOUT SCRIPTS
# The layout tool's database is its own, so later tools read a DEF.
LAYOUT_SCRIPT_CMD = $(LAYPNR) -no_init -threads $(NUM_CORES) -exit
WRITE_DEF_CMD = $(LAYOUT_SCRIPT_CMD) $(FLOW_HOME)/scripts/write_def.tcl
