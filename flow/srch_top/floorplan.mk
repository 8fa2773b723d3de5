# Two columns of four slices, 10.8 um apart, over a band of 30.24 um for the
# top's own logic along the pin edge. Core of 6,668 sites by 2,600 rows
# (360.072 x 702.00 um).
#
# The band is sized from the top's synthesized area, 3,146 um2 for 18,000
# cells with the slices left out. The scan swap adds 470 um2, and the clock
# tree, the repairs and above all the hold buffers about 30% more, some
# 4,700 um2 at global routing. At no more than half of its rows, which leaves
# the room that the bus wires crossing it and the hold buffers at the port
# registers need, the band takes 4,700 / (0.5 x 349.8) = 26.9 um of rows plus
# the 1.08 um halo of row 0. 112 rows (30.24 um) are kept. The outline then
# is 361.8 x 704.16 um, 1:1.95.
export DIE_AREA = 0 0 361.8 704.16
export CORE_AREA = 0.864 1.08 360.936 703.08
export TOP_BAND = 30.24
export TOP_CHANNEL = 10.8
export TOP_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_KEEP_PLAIN = (^|[./])u_sync_|(^|[./])u_.*reset_sync[./]
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# BUMPS
# Flip-chip bumps over the block, one lattice for each rail.
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16
