# Core of 3,162 sites by 582 rows (170.748 x 157.14 um). Its left edge lies on
# an M5 track and on the site grid.
export DIE_AREA = 0 0 172.476 159.30
export CORE_AREA = 0.864 1.08 171.612 158.22
export SLICE_PIN_START = 44.0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slice_sram_landings.tcl

# The SRAM current reaches the M6 pins through the M5 to M6 vias, whose cuts
# gave most of the SRAMs' supply drop at 0.12 um (two cuts a crossing). The
# next width that M5 allows, 0.216 um, takes four.
export PDN_M5_WIDTH = 0.216
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.376
export PDN_M5_OFFSET = 0.30

