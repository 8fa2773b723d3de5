include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
NUM_CORES := 6

# Flops without a scan twin stay out of the netlist, so that every flop can be
# swapped after the floorplan. The platform sets this list after the design's
# settings, so it goes on the flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Both levels of the 1,228.8 MHz grade (release 2.0) to their final layouts. Release 1.3, the
# 1,105.92 MHz grade, is built from its tag (README, section "Releases").
.DEFAULT_GOAL := all
.PHONY: all FORCE
all: slice-final top-final

FORCE:

define newline


endef

# CONTENT KEYS
# A key holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on dates alone.
define write_key
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

define begin_stage
@echo "== $(1) $(2)"
@date +%s > $(dir $@)$(2).start
endef

define end_stage
@sha256sum $(3) > $@
@echo "== $(1) $(2) took $$(( $$(date +%s) - $$(cat $(dir $@)$(2).start) )) s"
endef

rtl_files = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(1) | tr ' ' '\n' | grep -v '^[-+]' | grep .)

# LEVELS
SLICE_FILE_LIST ?= rtl/slice.f
TOP_FILE_LIST ?= rtl/top.f

define level
$(1)_KEYS := $(BUILD)/$(2)/keys
$(1)_RESULTS := $(BUILD)/$(2)/results/asap7/$(2)/base
$(1)_REPORTS := $(BUILD)/$(2)/reports/asap7/$(2)/base
$(1)_LOGS := $(BUILD)/$(2)/logs/asap7/$(2)/base
$(1)_VARS := $(BUILD)/$(2)/objects/asap7/$(2)/base/vars.sh
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(2) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_TOOL_VARS)
endef
$(eval $(call level,SLICE,srch_slice))
$(eval $(call level,TOP,srch_top))

SLICE_ORFS += RTL_FILE_LIST=$(CURDIR)/$(SLICE_FILE_LIST)
TOP_ORFS += RTL_FILE_LIST=$(CURDIR)/$(TOP_FILE_LIST)

# $(1) level, $(2) design
define synthesize
$($(1)_ORFS) vars > /dev/null
@mkdir -p $($(1)_RESULTS) $($(1)_REPORTS) $($(1)_LOGS)
. $($(1)_VARS) && NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE="$$DONT_USE_CELLS" $(SYNTH_CMD) \
  > $($(1)_LOGS)/1_2_yosys.log 2>&1 || { tail -30 $($(1)_LOGS)/1_2_yosys.log; exit 1; }
@$(SYNTH_SUMMARY) $($(1)_LOGS)/1_2_yosys.log || true
cp constraints/$(2).sdc $($(1)_RESULTS)/1_2_yosys.sdc
$($(1)_ORFS) do-1_synth
endef

# $(1) level, $(2) database name
define export_layout
. $($(1)_VARS) && ODB_FILE=$($(1)_RESULTS)/$(2).odb DEF_FILE=$($(1)_RESULTS)/$(2).def $(WRITE_DEF_CMD) \
  > $($(1)_LOGS)/$(2)_def.log 2>&1
. $($(1)_VARS) && DEF_FILE=$($(1)_RESULTS)/$(2).def IMAGE_FILE=$($(1)_REPORTS)/$(2).png \
  $(PICTURE_CMD) flow/scripts/save_picture.tcl > $($(1)_LOGS)/$(2)_picture.log 2>&1
endef

# Copies a result to the level's own folder, where sign-off reads it.
# $(1) level, $(2) design, $(3) result, $(4) path under the level's folder
define publish
@mkdir -p $(dir $(BUILD)/$(2)/$(4))
cp $($(1)_RESULTS)/$(3) $(BUILD)/$(2)/$(4)
endef

# SLICE
$(SLICE_KEYS)/synth.key: FORCE
	$(call write_key,$@,$(SLICE_FILE_LIST) $(call rtl_files,$(SLICE_FILE_LIST)) \
	  constraints/srch_slice.sdc tools/synth.tcl flow/srch_slice/config.mk,$(DONT_USE))

$(SLICE_KEYS)/synth.done: $(SLICE_KEYS)/synth.key
	$(call begin_stage,srch_slice,synth)
	$(call synthesize,SLICE,srch_slice)
	$(call publish,SLICE,srch_slice,1_2_yosys.v,synth/srch_slice.v)
	$(call end_stage,srch_slice,synth,$(addprefix $(SLICE_RESULTS)/1_2_yosys,.v .sdc))

$(SLICE_KEYS)/floorplan.key: FORCE $(SLICE_KEYS)/synth.done
	$(call write_key,$@,$(SLICE_KEYS)/synth.done flow/srch_slice/config.mk flow/srch_slice/floorplan.mk \
	  flow/scripts/scan_nets.tcl flow/scripts/scan_swap.tcl flow/scripts/slice_pins.tcl flow/scripts/slice_floorplan.tcl \
	  flow/scripts/slice_pdn.tcl flow/scripts/slice_sram_landings.tcl flow/scripts/slice_wire_rc.tcl,)

$(SLICE_KEYS)/floorplan.done: $(SLICE_KEYS)/floorplan.key
	$(call begin_stage,srch_slice,floorplan)
	$(SLICE_ORFS) do-floorplan
	$(call export_layout,SLICE,2_floorplan)
	$(call publish,SLICE,srch_slice,2_floorplan.def,floorplan/srch_slice.def)
	$(call end_stage,srch_slice,floorplan,$(addprefix $(SLICE_RESULTS)/2_floorplan,.def .sdc))

$(SLICE_KEYS)/place.key: FORCE $(SLICE_KEYS)/floorplan.done
	$(call write_key,$@,$(SLICE_KEYS)/floorplan.done flow/srch_slice/config.mk flow/srch_slice/place.mk \
	  flow/scripts/scan_nets.tcl flow/scripts/scan_stitch.tcl flow/scripts/slice_port_cells.tcl \
	  flow/scripts/slice_port_release.tcl flow/scripts/slice_place_repair.tcl flow/scripts/slice_checks.tcl \
	  flow/scripts/slice_budgets.tcl flow/scripts/spare_cells.tcl flow/scripts/spare_fix.tcl \
	  tools/layout_hooks.tcl,)

# The placed slice must have every endpoint constrained and every constraint
# matched in each mode, legal macros and every supply pin on the grid.
# $(1) level, $(2) design, $(3) database name
# The top's two reset inputs are asynchronous, so they have no input delay and
# their first synchronizer stages no timed D. The crossing check of sign-off
# judges them, and the top's placed database is checked for unclocked
# registers, loops and clocks alone.
TOP_CHECK_SETUP := -no_clock -multiple_clock -loops -generated_clocks

define layout_checks
$(foreach mode,flow func shift,. $($(1)_VARS) && CHECK_ODB=$($(1)_RESULTS)/$(3).odb CHECK_SDC=constraints/$(2).sdc \
  CHECK_SETUP='$($(1)_CHECK_SETUP)' \
  $(if $(filter-out flow,$(mode)),SIGNOFF_MODE=$(mode)) $(LAYOUT_SCRIPT_CMD) flow/scripts/slice_checks.tcl \
  > $($(1)_LOGS)/$(3)_checks_$(mode).log 2>&1 || { grep -h 'CHECK\|^checks' $($(1)_LOGS)/$(3)_checks_$(mode).log; exit 1; }$(newline))
endef

$(SLICE_KEYS)/place.done: $(SLICE_KEYS)/place.key
	$(call begin_stage,srch_slice,place)
	$(SLICE_ORFS) do-place
	$(call layout_checks,SLICE,srch_slice,3_place)
	$(call export_layout,SLICE,3_place)
	$(call publish,SLICE,srch_slice,3_place.def,place/srch_slice.def)
	$(call end_stage,srch_slice,place,$(addprefix $(SLICE_RESULTS)/3_place,.def .sdc))

$(SLICE_KEYS)/cts.key: FORCE $(SLICE_KEYS)/place.done
	$(call write_key,$@,$(SLICE_KEYS)/place.done flow/srch_slice/cts.mk constraints/srch_slice.sdc \
	  flow/scripts/slice_cts_prepare.tcl flow/scripts/slice_cts_repair.tcl flow/scripts/slice_budgets.tcl \
	  flow/scripts/slice_port_branch.tcl tools/layout_hooks.tcl,)

$(SLICE_KEYS)/cts.done: $(SLICE_KEYS)/cts.key
	$(call begin_stage,srch_slice,cts)
	$(SLICE_ORFS) do-cts
	$(call export_layout,SLICE,4_cts)
	$(call publish,SLICE,srch_slice,4_cts.def,cts/srch_slice.def)
	$(call end_stage,srch_slice,cts,$(addprefix $(SLICE_RESULTS)/4_cts,.def .sdc))

$(SLICE_KEYS)/grt.key: FORCE $(SLICE_KEYS)/cts.done
	$(call write_key,$@,$(SLICE_KEYS)/cts.done flow/srch_slice/grt.mk \
	  flow/scripts/slice_grt_prepare.tcl flow/scripts/slice_grt_report.tcl flow/scripts/slice_budgets.tcl \
	  flow/scripts/slice_port_branch.tcl tools/layout_hooks.tcl,)

$(SLICE_KEYS)/grt.done: $(SLICE_KEYS)/grt.key
	$(call begin_stage,srch_slice,grt)
	$(SLICE_ORFS) do-grt
	$(call export_layout,SLICE,5_1_grt)
	$(call publish,SLICE,srch_slice,5_1_grt.def,grt/srch_slice.def)
	$(call end_stage,srch_slice,grt,$(addprefix $(SLICE_RESULTS)/5_1_grt,.def .sdc))

# DETAILED ROUTE
# A target of its own, outside the chain of the views, while timing is judged
# at global route. The routed slice is timed on extracted parasitics, and the
# register branches get their SLVT swaps again on those. Sign-off read the
# branch's setup 5 ps below the router's timing on the layout with the SRAM
# landings and 3.7 ps above it on the one before, so setup gets a margin of
# 9 ps and hold keeps 5, which the branch's window of 9 ps or more allows.
BRANCH_SETUP_MARGIN := 9
BRANCH_HOLD_MARGIN := 5
BRANCH_HOLD_BUFFER := BUFx2_ASAP7_75t_SL

$(SLICE_KEYS)/route.key: FORCE $(SLICE_KEYS)/grt.done
	$(call write_key,$@,$(SLICE_KEYS)/grt.done flow/scripts/slice_route_timing.tcl flow/scripts/slice_budgets.tcl \
	  flow/scripts/slice_port_branch.tcl,$(BRANCH_SETUP_MARGIN) $(BRANCH_HOLD_MARGIN) $(BRANCH_HOLD_BUFFER))

$(SLICE_KEYS)/route.done: $(SLICE_KEYS)/route.key
	$(call begin_stage,srch_slice,route)
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	. $(SLICE_VARS) && ROUTE_ODB=$(SLICE_RESULTS)/5_route.odb SLICE_SDC=constraints/srch_slice.sdc SIGNOFF_MODE=func \
	  BRANCH_SETUP_MARGIN=$(BRANCH_SETUP_MARGIN) BRANCH_HOLD_MARGIN=$(BRANCH_HOLD_MARGIN) BRANCH_HOLD_BUFFER=$(BRANCH_HOLD_BUFFER) ROUTE_REPORT=$(SLICE_REPORTS)/5_route_timing.rpt \
	  ROUTE_DRC_REPORT=$(SLICE_REPORTS)/5_route_eco_drc.rpt \
	  $(LAYOUT_SCRIPT_CMD) flow/scripts/slice_route_timing.tcl \
	  > $(SLICE_LOGS)/5_route_timing.log 2>&1
	$(call export_layout,SLICE,5_route)
	$(call publish,SLICE,srch_slice,5_route.def,route/srch_slice.def)
	$(call end_stage,srch_slice,route,$(addprefix $(SLICE_RESULTS)/5_route,.def .sdc))

# FINAL
# The routed slice, its rows filled at detailed route, becomes the final
# database, DEF and netlist, and KLayout streams the DEF with the cells' GDS.
# The SRAMs have no layout and stay empty cells, which sign-off takes as black
# boxes. Every pin shape of the stream lies on drawn metal of its layer, so no
# pin shapes are copied.
$(SLICE_KEYS)/final.key: FORCE $(SLICE_KEYS)/route.done
	$(call write_key,$@,$(SLICE_KEYS)/route.done flow/srch_slice/config.mk flow/scripts/save_picture.tcl,)

$(SLICE_KEYS)/final.done: $(SLICE_KEYS)/final.key
	$(call begin_stage,srch_slice,final)
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_ORFS) do-gds
	. $(SLICE_VARS) && DEF_FILE=$(SLICE_RESULTS)/6_final.def IMAGE_FILE=$(SLICE_REPORTS)/6_final.png \
	  $(PICTURE_CMD) flow/scripts/save_picture.tcl > $(SLICE_LOGS)/6_final_picture.log 2>&1
	$(foreach suffix,odb def v sdc gds,$(call publish,SLICE,srch_slice,6_final.$(suffix),final/srch_slice.$(suffix))$(newline))
	$(call end_stage,srch_slice,final,$(addprefix $(SLICE_RESULTS)/6_final,.def .v .sdc .gds))

# POWER SOURCES
# Sign-off feeds the slice where the top's M7 straps cross its M6 straps. The
# first VDD and VSS straps over u_slice_0 lie at these distances from its
# origin. The points go into the [power] table of the sign-off configuration.
TOP_STRAP_PITCH := 5.4
TOP_STRAP_VDD_X := 0.928
TOP_STRAP_VSS_X := 5.24

.PHONY: slice-power-sources
slice-power-sources: $(SLICE_KEYS)/final.done
	. $(SLICE_VARS) && SOURCE_ODB=$(SLICE_RESULTS)/6_final.odb SOURCE_TOML=$(BUILD)/srch_slice/final/power_sources.toml \
	  TOP_STRAP_PITCH=$(TOP_STRAP_PITCH) TOP_STRAP_VDD_X=$(TOP_STRAP_VDD_X) TOP_STRAP_VSS_X=$(TOP_STRAP_VSS_X) \
	  $(LAYOUT_SCRIPT_CMD) flow/scripts/slice_power_sources.tcl

# One session for each corner, and no driving cell on the inputs, so that each
# view holds its own corner's delays and no arc counts a driver twice. The
# views come from the final database, timed on its extracted parasitics.
# $(1) level, $(2) design, $(3) corner, $(4) more settings
define block_view
. $($(1)_VARS) && VIEW_LIB_FILES="$$$(shell echo $(3) | tr a-z A-Z)_LIB_FILES" VIEW_ODB=$($(1)_RESULTS)/6_final.odb \
  VIEW_RCX_RULES="$$RCX_RULES" SDC_FILE=constraints/$(2).sdc SDC_NO_DRIVERS=1 VIEW_LIB=$(BUILD)/$(2)/abstract/$(2)_$(3).lib $(4) \
  $(LAYOUT_SCRIPT_CMD) flow/scripts/block_abstract.tcl > $($(1)_LOGS)/abstract_$(3).log 2>&1
endef

VIEW_CORNERS := slow fast typical

$(SLICE_KEYS)/abstract.key: FORCE $(SLICE_KEYS)/final.done
	$(call write_key,$@,$(SLICE_KEYS)/final.done flow/scripts/block_abstract.tcl constraints/srch_slice.sdc,$(VIEW_CORNERS))

$(SLICE_KEYS)/abstract.done: $(SLICE_KEYS)/abstract.key
	$(call begin_stage,srch_slice,abstract)
	@mkdir -p $(BUILD)/srch_slice/abstract
	$(call block_view,SLICE,srch_slice,slow,VIEW_LEF=$(BUILD)/srch_slice/abstract/srch_slice.lef \
	  VIEW_LATENCY=$(BUILD)/srch_slice/abstract/srch_slice_slow.latency)
	$(foreach corner,$(filter-out slow,$(VIEW_CORNERS)),$(call block_view,SLICE,srch_slice,$(corner),)$(newline))
	$(call end_stage,srch_slice,abstract,$(BUILD)/srch_slice/abstract/srch_slice.lef \
	  $(BUILD)/srch_slice/abstract/srch_slice_slow.latency \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/srch_slice/abstract/srch_slice_$(corner).lib))

# TOP
$(TOP_KEYS)/synth.key: FORCE $(SLICE_KEYS)/abstract.done
	$(call write_key,$@,$(SLICE_KEYS)/abstract.done $(TOP_FILE_LIST) $(call rtl_files,$(TOP_FILE_LIST)) \
	  constraints/srch_top.sdc tools/synth.tcl flow/srch_top/config.mk,$(DONT_USE))

$(TOP_KEYS)/synth.done: $(TOP_KEYS)/synth.key
	$(call begin_stage,srch_top,synth)
	$(call synthesize,TOP,srch_top)
	$(call publish,TOP,srch_top,1_2_yosys.v,synth/srch_top.v)
	$(call end_stage,srch_top,synth,$(addprefix $(TOP_RESULTS)/1_2_yosys,.v .sdc))

$(TOP_KEYS)/floorplan.key: FORCE $(TOP_KEYS)/synth.done
	$(call write_key,$@,$(TOP_KEYS)/synth.done $(SLICE_KEYS)/abstract.done flow/srch_top/config.mk flow/srch_top/floorplan.mk \
	  flow/scripts/scan_nets.tcl flow/scripts/scan_swap.tcl flow/scripts/top_pins.tcl flow/scripts/top_floorplan.tcl \
	  flow/scripts/top_pdn.tcl flow/scripts/top_bumps.tcl flow/scripts/top_dont_use.tcl,)

$(TOP_KEYS)/floorplan.done: $(TOP_KEYS)/floorplan.key
	$(call begin_stage,srch_top,floorplan)
	$(TOP_ORFS) do-floorplan
	$(call export_layout,TOP,2_floorplan)
	$(call publish,TOP,srch_top,2_floorplan.def,floorplan/srch_top.def)
	$(call end_stage,srch_top,floorplan,$(addprefix $(TOP_RESULTS)/2_floorplan,.def .sdc))

$(TOP_KEYS)/place.key: FORCE $(TOP_KEYS)/floorplan.done
	$(call write_key,$@,$(TOP_KEYS)/floorplan.done flow/srch_top/config.mk flow/srch_top/place.mk \
	  flow/scripts/scan_nets.tcl flow/scripts/scan_stitch.tcl flow/scripts/top_port_registers.tcl \
	  flow/scripts/top_scan_links.tcl flow/scripts/top_test_nets.tcl flow/scripts/top_place_repair.tcl \
	  flow/scripts/spare_cells.tcl flow/scripts/spare_fix.tcl flow/scripts/slice_checks.tcl tools/layout_hooks.tcl,)

$(TOP_KEYS)/place.done: $(TOP_KEYS)/place.key
	$(call begin_stage,srch_top,place)
	$(TOP_ORFS) do-place
	$(call layout_checks,TOP,srch_top,3_place)
	$(call export_layout,TOP,3_place)
	$(call publish,TOP,srch_top,3_place.def,place/srch_top.def)
	$(call end_stage,srch_top,place,$(addprefix $(TOP_RESULTS)/3_place,.def .sdc))

$(TOP_KEYS)/cts.key: FORCE $(TOP_KEYS)/place.done
	$(call write_key,$@,$(TOP_KEYS)/place.done flow/srch_top/config.mk flow/srch_top/cts.mk \
	  flow/scripts/top_clock_prepare.tcl flow/scripts/top_clock_trunk.tcl flow/scripts/top_repair.tcl \
	  tools/layout_hooks.tcl,)

$(TOP_KEYS)/cts.done: $(TOP_KEYS)/cts.key
	$(call begin_stage,srch_top,cts)
	$(TOP_ORFS) do-cts
	$(call export_layout,TOP,4_cts)
	$(call publish,TOP,srch_top,4_cts.def,cts/srch_top.def)
	$(call end_stage,srch_top,cts,$(addprefix $(TOP_RESULTS)/4_cts,.def .sdc))

$(TOP_KEYS)/grt.key: FORCE $(TOP_KEYS)/cts.done
	$(call write_key,$@,$(TOP_KEYS)/cts.done flow/srch_top/config.mk flow/srch_top/route.mk,)

$(TOP_KEYS)/grt.done: $(TOP_KEYS)/grt.key
	$(call begin_stage,srch_top,grt)
	$(TOP_ORFS) do-5_1_grt
	$(call export_layout,TOP,5_1_grt)
	$(call publish,TOP,srch_top,5_1_grt.def,grt/srch_top.def)
	$(call end_stage,srch_top,grt,$(addprefix $(TOP_RESULTS)/5_1_grt,.def .sdc))

# The scan inputs may drive only repeaters, slice scan inputs and SI pins, or
# the functional cut on them is void.
# $(1) database name
define top_scan_check
. $(TOP_VARS) && CHECK_ODB=$(TOP_RESULTS)/$(1).odb CHECK_REPORT=$(TOP_REPORTS)/$(1)_scan_inputs.rpt \
  $(LAYOUT_SCRIPT_CMD) flow/scripts/top_scan_inputs.tcl > $(TOP_LOGS)/$(1)_scan_inputs.log 2>&1 \
  || { grep -h FAULT $(TOP_REPORTS)/$(1)_scan_inputs.rpt; tail -5 $(TOP_LOGS)/$(1)_scan_inputs.log; exit 1; }
@grep '^scan inputs' $(TOP_LOGS)/$(1)_scan_inputs.log
endef

# DETAILED ROUTE
# The routed top is timed on extracted parasitics, and ends that hold misses
# or meets by less than the margin get buffers by ECO. The margin covers the
# 1 to 3 ps by which sign-off's hold at FF differed from the layout tool's on
# run p4.
TOP_ROUTE_HOLD_MARGIN := 3

$(TOP_KEYS)/route.key: FORCE $(TOP_KEYS)/grt.done
	$(call write_key,$@,$(TOP_KEYS)/grt.done flow/srch_top/config.mk flow/srch_top/route.mk \
	  flow/scripts/top_trunk_guides.tcl flow/scripts/top_route_timing.tcl flow/scripts/top_scan_inputs.tcl,$(TOP_ROUTE_HOLD_MARGIN))

$(TOP_KEYS)/route.done: $(TOP_KEYS)/route.key
	$(call begin_stage,srch_top,route)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	. $(TOP_VARS) && ROUTE_ODB=$(TOP_RESULTS)/5_route.odb ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) \
	  ROUTE_REPORT=$(TOP_REPORTS)/5_route_timing.rpt ROUTE_DRC_REPORT=$(TOP_REPORTS)/5_route_eco_drc.rpt \
	  $(LAYOUT_SCRIPT_CMD) flow/scripts/top_route_timing.tcl > $(TOP_LOGS)/5_route_timing.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/5_route_timing.log; exit 1; }
	@grep '^route hold' $(TOP_LOGS)/5_route_timing.log
	$(call top_scan_check,5_route)
	$(call export_layout,TOP,5_route)
	$(call publish,TOP,srch_top,5_route.def,route/srch_top.def)
	$(call end_stage,srch_top,route,$(addprefix $(TOP_RESULTS)/5_route,.def .sdc))

# FINAL
# The stream takes the slice's own final GDS, which must exist.
SLICE_GDS := $(BUILD)/srch_slice/final/srch_slice.gds

$(TOP_KEYS)/final.key: FORCE $(TOP_KEYS)/route.done
	@test -f $(SLICE_GDS) || { echo "$(SLICE_GDS) is missing"; exit 1; }
	$(call write_key,$@,$(TOP_KEYS)/route.done $(SLICE_GDS) flow/srch_top/config.mk flow/srch_top/final.mk \
	  flow/scripts/top_layer_rc.tcl flow/scripts/top_picture.tcl,)

$(TOP_KEYS)/final.done: $(TOP_KEYS)/final.key
	$(call begin_stage,srch_top,final)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	. $(TOP_VARS) && DEF_FILE=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$(TOP_REPORTS)/6_final.png IMAGE_WIDTH=1200 \
	  $(PICTURE_CMD) flow/scripts/top_picture.tcl > $(TOP_LOGS)/6_final_picture.log 2>&1
	$(foreach suffix,odb def v sdc gds,$(call publish,TOP,srch_top,6_final.$(suffix),final/srch_top.$(suffix))$(newline))
	. $(TOP_VARS) && DEF_FILE=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$(BUILD)/srch_top/final/srch_top.png IMAGE_WIDTH=500 \
	  $(PICTURE_CMD) flow/scripts/top_picture.tcl > $(TOP_LOGS)/6_final_small_picture.log 2>&1
	$(call end_stage,srch_top,final,$(addprefix $(TOP_RESULTS)/6_final,.def .v .sdc .gds))

# POWER SOURCES
# Sign-off feeds the top's grid at the M9 straps under each bump pad. The
# points go into the [power] table of the top's sign-off configuration.
.PHONY: top-power-sources
top-power-sources: $(TOP_KEYS)/final.done
	. $(TOP_VARS) && SOURCE_ODB=$(TOP_RESULTS)/6_final.odb SOURCE_TOML=$(BUILD)/srch_top/final/power_sources.toml \
	  $(LAYOUT_SCRIPT_CMD) flow/scripts/top_power_sources.tcl

# PATH CLASSES
# The worst setup path of each pair of start and end groups (module or port bus) on a level's
# database at SS in mode func, with the flow's estimates on a placed database. CLASS_STAGE names
# the database (3_place, 4_cts, 5_1_grt).
CLASS_STAGE ?= 3_place
CLASS_PATHS := 20000
CLASS_OUT := $(BUILD)/classes

# $(1) level, $(2) design
define path_classes
. $($(1)_VARS) && CLASS_ODB=$($(1)_RESULTS)/$(CLASS_STAGE).odb CLASS_SDC=constraints/$(2).sdc SIGNOFF_MODE=func \
  CLASS_PATHS=$(CLASS_PATHS) CLASS_REPORT=$(CLASS_OUT)/$(2)_$(CLASS_STAGE).txt \
  $(LAYOUT_SCRIPT_CMD) scripts/path_classes.tcl > $(CLASS_OUT)/$(2)_$(CLASS_STAGE).log 2>&1 \
  || { tail -20 $(CLASS_OUT)/$(2)_$(CLASS_STAGE).log; exit 1; }
@grep '^path classes' $(CLASS_OUT)/$(2)_$(CLASS_STAGE).log
@head -15 $(CLASS_OUT)/$(2)_$(CLASS_STAGE).txt
endef

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASS_OUT)
	$(call path_classes,SLICE,srch_slice)
	$(call path_classes,TOP,srch_top)

# FLAT TIMING
# Both levels from their latest databases, with extracted parasitics where a
# level has them and estimates until then, in both modes at both corners.
FLAT := $(BUILD)/srch_top/flat
latest_db = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))

# $(1) level, $(2) design
define flat_export
. $($(1)_VARS) && EXPORT_LIB_FILES="$$SLOW_LIB_FILES" EXPORT_ODB=$(call latest_db,$($(1)_RESULTS)) \
  EXPORT_NETLIST=$(FLAT)/$(2).v EXPORT_SPEF=$(FLAT)/$(2).spef EXPORT_EXTRACTED=$($(1)_RESULTS)/6_final.spef \
  $(LAYOUT_SCRIPT_CMD) scripts/flat_export.tcl > $(FLAT)/export_$(2).log 2>&1 || { tail -20 $(FLAT)/export_$(2).log; exit 1; }
@grep '^flat export' $(FLAT)/export_$(2).log
endef

# $(1) mode, $(2) corner
define flat_run
. $(SLICE_VARS) && FLAT_LIB_FILES="$$$(shell echo $(2) | tr a-z A-Z)_LIB_FILES" SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_TOP_NETLIST=$(FLAT)/srch_top.v FLAT_SLICE_NETLIST=$(FLAT)/srch_slice.v FLAT_TOP_SPEF=$(FLAT)/srch_top.spef \
  FLAT_SLICE_SPEF=$(FLAT)/srch_slice.spef FLAT_SDC=constraints/srch_top.sdc FLAT_REPORT=$(FLAT)/$(1)_$(2).rpt \
  $(LAYOUT_SCRIPT_CMD) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 || echo $(1)_$(2) >> $(FLAT)/failed
@grep '^flat timing' $(FLAT)/$(1)_$(2).log || tail -20 $(FLAT)/$(1)_$(2).log
endef

# The flat netlists and parasitics of both levels, which flat timing and the bus
# report read.
.PHONY: flat-export
flat-export: $(SLICE_KEYS)/final.done $(TOP_KEYS)/final.done
	@mkdir -p $(FLAT)
	$(call flat_export,TOP,srch_top)
	$(call flat_export,SLICE,srch_slice)

# Every mode and corner runs, and the target fails after them if one failed.
# check-flat-timing times the exported netlists as they are and rebuilds nothing.
.PHONY: flat-timing check-flat-timing
flat-timing: flat-export
	@$(MAKE) --no-print-directory check-flat-timing

check-flat-timing:
	@rm -f $(FLAT)/failed
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner))$(newline)))
	@! test -e $(FLAT)/failed || { echo "flat timing failed: $$(cat $(FLAT)/failed | tr '\n' ' ')"; exit 1; }

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract ci-flow
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
slice-synth: $(SLICE_KEYS)/synth.done
slice-floorplan: $(SLICE_KEYS)/floorplan.done
slice-place: $(SLICE_KEYS)/place.done
slice-cts: $(SLICE_KEYS)/cts.done
slice-grt: $(SLICE_KEYS)/grt.done
slice-route: $(SLICE_KEYS)/route.done
slice-final: $(SLICE_KEYS)/final.done
slice-abstract: $(SLICE_KEYS)/abstract.done
ci-flow: slice-place
top-synth: $(TOP_KEYS)/synth.done
top-floorplan: $(TOP_KEYS)/floorplan.done
top-place: $(TOP_KEYS)/place.done
top-cts: $(TOP_KEYS)/cts.done
top-grt: $(TOP_KEYS)/grt.done
top-route: $(TOP_KEYS)/route.done
top-final: $(TOP_KEYS)/final.done

# CI
# make ci runs two streams side by side, the function checks and the layout
# parts, and goes on past a failed part, so that one run shows every failure.
# The function checks read only the sources, so the streams share no build
# step. Each part can also be made on its own. The check-* targets check what
# the flow left in build/ and rebuild nothing.
include tools/equivalence.mk

CI_JOBS ?= 6
CI_LOGS := $(BUILD)/ci
CI_SUMMARY := $(CI_LOGS)/summary.txt
CI_FUNCTION_PARTS := ci-slice-function ci-top-function
CI_LAYOUT_PARTS := ci-flow ci-sram-gates top-place slice-equivalence ci-slice-early ci-top-early \
  ci-slice-floorplan ci-top-floorplan ci-slice-vt ci-top-vt
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci $(CI_FUNCTION_PARTS) $(CI_LAYOUT_PARTS) slice-equivalence check-slice-equivalence
.PHONY: check-slice-floorplan check-top-floorplan check-slice-vt check-top-vt

# $(1) parts, made one after the other
define ci_stream
for part in $(1); do \
  part_start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$$result $$part $$(( $$(date +%s) - part_start )) s" | tee -a $(CI_SUMMARY); \
done
endef

# A passed part shows its verdict lines, a failed one its whole log.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@touch $(CI_SUMMARY)
	@ci_start=$$(date +%s); \
	{ $(call ci_stream,$(CI_FUNCTION_PARTS)); } & \
	{ $(call ci_stream,$(CI_LAYOUT_PARTS)); }; \
	wait; \
	echo "ci took $$(( $$(date +%s) - ci_start )) s"
	@for part in $(CI_FUNCTION_PARTS) $(CI_LAYOUT_PARTS); do \
	  echo "== $$part"; \
	  if grep -q "^PASS $$part " $(CI_SUMMARY); then \
	    grep -E '^(PASS|FAIL|ERROR|SIGNOFF|figures|== )' $(CI_LOGS)/$$part.log; \
	  else \
	    cat $(CI_LOGS)/$$part.log; \
	  fi; \
	done
	@cat $(CI_SUMMARY)
	@echo "ci: $$(grep -c '^PASS' $(CI_SUMMARY)) passed, $$(grep -c '^FAIL' $(CI_SUMMARY)) failed"
	@! grep -q '^FAIL' $(CI_SUMMARY)

# FUNCTION
ci-slice-function:
	signoff run signoff/srch_slice_1229.toml -j $(CI_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_slice

ci-top-function:
	signoff run signoff/srch_top_1229.toml -j $(CI_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_top

# EQUIVALENCE
# Synthesis keeps its intermediate stages, which guide the proof.
SLICE_STAGES := $(CURDIR)/$(BUILD)/srch_slice/stages
$(SLICE_KEYS)/synth.done: export SYNTH_STAGES_DIR = $(SLICE_STAGES)
TOP_STAGES := $(CURDIR)/$(BUILD)/srch_top/stages
$(TOP_KEYS)/synth.done: export SYNTH_STAGES_DIR = $(TOP_STAGES)

slice-equivalence: slice-place
	@$(MAKE) --no-print-directory check-slice-equivalence

check-slice-equivalence:
	$(call equivalence_check,SLICE,srch_slice,$(SLICE_FILE_LIST),3_place.odb,$(SLICE_STAGES),tools/equivalence_slice.yaml,$(BUILD)/srch_slice/equivalence)

# CONSTRAINTS AND TAPS
ci-slice-early: slice-place
	signoff run signoff/srch_slice_1229.toml -j $(CI_JOBS) --early $(BUILD)/srch_slice/place/srch_slice.def \
	  --out $(BUILD)/signoff/early_slice

ci-top-early: top-place
	signoff run signoff/srch_top_1229.toml -j $(CI_JOBS) --early $(BUILD)/srch_top/place/srch_top.def \
	  --out $(BUILD)/signoff/early_top

# FLOORPLAN AND SCAN
# CHECKS narrows a run to some of the checks, by name.
SLICE_UTILIZATION := 54
SRAM_PIN_GAP_UM := 15.0
SLICE_CHANNEL_UM := 12.0
SLVT_PERCENT := 35

# Spare groups as the hook places them, full groups counting the doubled ones.
# A change of pitch, origin or floorplan moves these counts. The doubled
# groups are a floor, since the placement decides which groups are nearest
# the configuration registers.
SLICE_SPARE_GROUPS := 54
SLICE_SPARE_DOUBLED := 4
TOP_SPARE_GROUPS := 30
TOP_SPARE_DOUBLED := 2
TOP_SPARE_CHANNEL_GROUPS := 30
SPARE_REACH_UM := 20
SPARE_CHANNEL_REACH_UM := 40
SPARE_NEAR_GATES := 32
SLICE_SPARE_NEAR := ^u_ctrl[./](threshold|frequency_base|frequency_step)
TOP_SPARE_NEAR := ^u_regs[./]
SPARE_CHECK = CHECK_SPARE_REACH=$(SPARE_REACH_UM) CHECK_SPARE_CHANNEL_REACH=$(SPARE_CHANNEL_REACH_UM) \
  CHECK_SPARE_NEAR_GATES=$(SPARE_NEAR_GATES)

# $(1) level, $(2) design, $(3) script, $(4) settings, $(5) stage of the DEF (place if empty)
define layout_check
. $($(1)_VARS) && CHECKS='$(CHECKS)' CHECK_DEF=$(BUILD)/$(2)/$(or $(5),place)/$(2).def CHECK_LIMITS=signoff/$(2)_1229.limits.toml CHECK_PENDING=signoff/pending CHECK_KEY=$(2)_$(basename $(notdir $(3)))$(if $(5),_$(5)) $(4) \
  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit $(3) > $(BUILD)/$(2)/$(basename $(notdir $(3)))$(if $(5),_$(5)).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|OPEN)|^  ' $(BUILD)/$(2)/$(basename $(notdir $(3)))$(if $(5),_$(5)).log \
  || tail -20 $(BUILD)/$(2)/$(basename $(notdir $(3)))$(if $(5),_$(5)).log; exit $$status
endef

ci-slice-floorplan: slice-place
	@$(MAKE) --no-print-directory check-slice-floorplan

ci-top-floorplan: top-place
	@$(MAKE) --no-print-directory check-top-floorplan

check-slice-floorplan:
	$(call layout_check,SLICE,srch_slice,scripts/check_floorplan.tcl,CHECK_FLOORPLAN_DEF=$(BUILD)/srch_slice/floorplan/srch_slice.def \
	  CHECK_UTILIZATION=$(SLICE_UTILIZATION) CHECK_PIN_GAP=$(SRAM_PIN_GAP_UM) CHECK_CHAINS=4 CHECK_RTL_LIST=$(SLICE_FILE_LIST) \
	  CHECK_INTERFACE=doc/interface.rst CHECK_INTERFACE_SECTION='Slice interface' $(SPARE_CHECK) \
	  CHECK_SPARE_GROUPS=$(SLICE_SPARE_GROUPS) CHECK_SPARE_DOUBLED=$(SLICE_SPARE_DOUBLED) CHECK_SPARE_CHANNEL_GROUPS=0 \
	  CHECK_SPARE_NEAR='$(SLICE_SPARE_NEAR)')

TOP_PIN_FILE := doc/srch_top_pins.csv
TOP_PIN_TABLE := CHECK_PIN_TABLE=doc/integration.rst CHECK_PIN_TABLE_SECTION='Pin order' CHECK_PIN_FILE=$(TOP_PIN_FILE)

check-top-floorplan:
	$(call layout_check,TOP,srch_top,scripts/check_floorplan.tcl,CHECK_CHANNEL=$(SLICE_CHANNEL_UM) CHECK_CHAINS=36 \
	  CHECK_RTL_LIST=$(TOP_FILE_LIST) $(TOP_PIN_TABLE) $(SPARE_CHECK) CHECK_SPARE_GROUPS=$(TOP_SPARE_GROUPS) \
	  CHECK_SPARE_DOUBLED=$(TOP_SPARE_DOUBLED) CHECK_SPARE_CHANNEL_GROUPS=$(TOP_SPARE_CHANNEL_GROUPS) \
	  CHECK_SPARE_NEAR='$(TOP_SPARE_NEAR)')

# THRESHOLD SHARE
ci-slice-vt: slice-place
	@$(MAKE) --no-print-directory check-slice-vt

ci-top-vt: top-place
	@$(MAKE) --no-print-directory check-top-vt

# VT_STAGE names the databases counted: place for CI, final for sign-off, where
# the clock tree, the SRAM clock gates, hold buffers and the branch swaps have
# joined the cells.
VT_STAGE ?= place

check-slice-vt:
	$(call layout_check,SLICE,srch_slice,scripts/check_vt_share.tcl,CHECK_SLVT_PERCENT=$(SLVT_PERCENT),$(VT_STAGE))

check-top-vt:
	$(call layout_check,TOP,srch_top,scripts/check_vt_share.tcl,CHECK_SLVT_PERCENT=$(SLVT_PERCENT) \
	  CHECK_BLOCK_DEF=$(BUILD)/srch_slice/$(VT_STAGE)/srch_slice.def CHECK_BLOCK_LEFS="$$(. $(SLICE_VARS) && echo $$ADDITIONAL_LEFS)",$(VT_STAGE))

# NETLIST SIMULATION
include tools/scan_shift.mk tools/netlist_sim.mk

# SRAM CLOCK GATES
# Each SRAM clock must pass exactly one clock gate of its own, fed from the
# clock port through buffers and inverters only, and the gate's ENA or SE must
# be high in every cycle in which the SRAM's ce_in is high. Yosys proves the
# last over the combinational cones back to register outputs and ports, with
# the cells' Liberty functions. A proof that ends without an answer fails. CI
# has only the synthesized netlist and checks that one.
YOSYS ?= yosys
SRAM_GATE_NETLIST ?= $(BUILD)/srch_slice/final/srch_slice.v
SRAM_GATE_MACROS := fakeram_256x64 fakeram7_64x256
SRAM_GATE_COUNT := 11
SRAM_GATE_TIMEOUT_S := 120
SRAM_GATE_LOGS := $(BUILD)/sram_gates

.PHONY: check-sram-gates ci-sram-gates

# A run that stops inside Yosys prints no verdict of its own, so the last
# lines of its log stand in for one.
check-sram-gates:
	@mkdir -p $(SRAM_GATE_LOGS)
	@rm -f $(SRAM_GATE_LOGS)/check.log
	@. $(SLICE_VARS) && CHECKS='$(CHECKS)' CHECK_NETLIST=$(SRAM_GATE_NETLIST) CHECK_TOP=srch_slice \
	  CHECK_LIBERTY="$$SLOW_LIB_FILES" CHECK_MACRO_LIBERTY="$$ADDITIONAL_LIBS" CHECK_MACROS='$(SRAM_GATE_MACROS)' \
	  CHECK_MACRO_COUNT=$(SRAM_GATE_COUNT) CHECK_CLOCK_PORT=clk CHECK_CLOCK_PIN=clk CHECK_ENABLE_PIN=ce_in \
	  CHECK_TIMEOUT_S=$(SRAM_GATE_TIMEOUT_S) CHECK_LOG=$(SRAM_GATE_LOGS)/proof.log \
	  $(YOSYS) -q -y scripts/check_sram_gates.py 2>&1 | tee $(SRAM_GATE_LOGS)/check.log; \
	status=$$?; \
	if grep -qs '^PASS check_sram_gates' $(SRAM_GATE_LOGS)/check.log; then exit $$status; fi; \
	if ! grep -qs '^FAIL check_sram_gates' $(SRAM_GATE_LOGS)/check.log; then \
	  echo "FAIL check_sram_gates: stopped without a verdict, see $(SRAM_GATE_LOGS)/proof.log"; \
	  tail -3 $(SRAM_GATE_LOGS)/proof.log 2>/dev/null; \
	fi; \
	exit 1

ci-sram-gates: slice-synth
	@$(MAKE) --no-print-directory check-sram-gates SRAM_GATE_NETLIST=$(BUILD)/srch_slice/synth/srch_slice.v

# BUS NETS AND IR DROP OVER THE LEVELS
# The drop of each rail adds up over the levels, so the sum of the two sign-off figures is judged.
BUS_MIN_LENGTH_UM := 100
BUS_DETOUR_RATIO := 1.25
# Reading net judges every connection of a net with more metal than the minimum,
# reading path only the connections whose own path is longer.
BUS_READING := net
IR_SUM_PCT := 2
IR_RAILS := VDD VSS
BUS_NETS_DEF ?= $(BUILD)/srch_top/final/srch_top.def
IR_SLICE_REPORT ?= $(BUILD)/signoff/srch_slice_1229/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/srch_top_1229/report.json

.PHONY: bus-nets ir-sum

bus-nets:
	@mkdir -p $(BUILD)/busir
	@. $(TOP_VARS) && CHECKS='$(CHECKS)' CHECK_DEF=$(BUS_NETS_DEF) CHECK_BUS_MIN_UM=$(BUS_MIN_LENGTH_UM) \
	  CHECK_BUS_RATIO=$(BUS_DETOUR_RATIO) CHECK_BUS_READING=$(BUS_READING) CHECK_PENDING=signoff/pending \
	  CHECK_KEY=srch_top_check_bus_nets \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/check_bus_nets.tcl > $(BUILD)/busir/bus_nets.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|bus nets|worst)|^  ' $(BUILD)/busir/bus_nets.log \
	  || tail -20 $(BUILD)/busir/bus_nets.log; exit $$status

ir-sum:
	@mkdir -p $(BUILD)/busir
	@CHECKS='$(CHECKS)' CHECK_SLICE_REPORT=$(IR_SLICE_REPORT) CHECK_TOP_REPORT=$(IR_TOP_REPORT) \
	  CHECK_IR_SUM_PCT=$(IR_SUM_PCT) CHECK_IR_RAILS='$(IR_RAILS)' CHECK_PENDING=signoff/pending \
	  CHECK_KEY=check_ir_sum tclsh scripts/check_ir_sum.tcl 2>&1 | tee $(BUILD)/busir/ir_sum.log

# DRC MARKERS INSIDE BLACK BOXES
# This check stood in for the top's drc until the slice drew its SRAM landings 72 nm tall (run top-l1
# has no M4.W.3 marker), and make signoff no longer runs it.
# The top's run of the deck reads the slices' GDS, in which the SRAMs are empty cells, so the M4
# landings of the supply vias on the SRAMs' M4 pins stand alone and break M4.W.3. The slice's own run
# draws each SRAM as its LEF pin shapes, and there the landings merge into the pins. Every marker of
# these rules in the top's last run must lie inside a pin shape of an SRAM on the rule's layer, edges
# included. A marker that is inside an SRAM's footprint but off its pins fails.
DRC_RULES_IN_BOXES := M4.W.3
DRC_VIOLATIONS ?= $(BUILD)/signoff/srch_top_1229/drc/violations.txt

.PHONY: drc-black-boxes
drc-black-boxes:
	@CHECK_VIOLATIONS=$(DRC_VIOLATIONS) CHECK_TOP_DEF=$(BUILD)/srch_top/final/srch_top.def \
	  CHECK_BLOCK_DEF=$(BUILD)/srch_slice/final/srch_slice.def CHECK_BLOCK=srch_slice \
	  CHECK_BOX_MASTERS='fakeram_256x64 fakeram7_64x256' \
	  CHECK_BOX_LEFS="$$(. $(SLICE_VARS) && echo $$ADDITIONAL_LEFS)" CHECK_RULES='$(DRC_RULES_IN_BOXES)' \
	  python3 scripts/check_drc_black_boxes.py

# FAULT FIXTURES
# The planted faults of the IR sum and of the black-box check run inside the top's sign-off run, before
# its report and marker list exist, so they read excerpts of an earlier top run committed under
# tests/faults: the top's ir check and the first markers of the rules in DRC_RULES_IN_BOXES. This target
# writes them again from the top's last run, which FIXTURE_RUN names (a run in runs/).
FAULT_FIXTURE_MARKERS := 400
FIXTURE_RUN ?=

.PHONY: fault-fixtures
fault-fixtures:
	python3 scripts/fault_fixtures.py '$(FIXTURE_RUN)' $(BUILD)/signoff/srch_top_1229/report.json $(DRC_VIOLATIONS) \
	  '$(DRC_RULES_IN_BOXES)' $(FAULT_FIXTURE_MARKERS) tests/faults

# SIGN-OFF
# Both levels to GDS, the sign-off command on each (slice first, since the top's levels check reads
# its verdict), then the project's own checks on both tops. Every part runs; the
# target fails if any failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff: slice-final top-final flat-export
	@status=0; \
	signoff run signoff/srch_slice_1229.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/srch_slice_1229 || status=1; \
	signoff run signoff/srch_top_1229.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/srch_top_1229 || status=1; \
	$(MAKE) --no-print-directory check-slice-floorplan check-top-floorplan || status=1; \
	$(MAKE) --no-print-directory check-slice-vt check-top-vt VT_STAGE=final || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	for check in check-sram-gates top-equivalence scan-shift-slice scan-shift-top reset-x-slice reset-x-top \
	  broadcast-latency bus-nets ir-sum; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# PICTURES
# Pictures of the routed slice and of the whole top for the documents, drawn
# from the final DEFs. The top's DEF holds the slices as abstracts, so the
# large picture fills every slice instance with the slice's own routing.
PICTURE_DIR := doc/images
SLICE_PICTURE_WIDTH := 1200
TOP_PICTURE_WIDTH := 3000

.PHONY: pictures
pictures: $(SLICE_KEYS)/final.done $(TOP_KEYS)/final.done
	. $(SLICE_VARS) && python3 flow/scripts/layout_picture.py --def $(BUILD)/srch_slice/final/srch_slice.def \
	  --lefs "$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" --spares --width $(SLICE_PICTURE_WIDTH) --output $(PICTURE_DIR)/srch_slice.png
	. $(SLICE_VARS) && slice_lefs="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" && . $(TOP_VARS) && \
	  python3 flow/scripts/layout_picture.py --def $(BUILD)/srch_top/final/srch_top.def \
	  --lefs "$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" --macro-def $(BUILD)/srch_slice/final/srch_slice.def \
	  --macro-lefs "$$slice_lefs" --width $(TOP_PICTURE_WIDTH) --output $(PICTURE_DIR)/srch_top_large.png

# POWER RECORD
# Power by class over the whole workload and for a search. Each level's power check runs again on the
# workload's in-window slots and on the slots just before them, from a generated configuration that
# includes the level's own, and the search weights the two to one SSB period at the largest window. The
# top's windows must count each slice at the slice's figure of the same window, never at its whole run's.
POWER_RUN ?= pw1
POWER_OUT := $(BUILD)/power
POWER_WORDS := $(POWER_OUT)/words.log
# The workload runs at the front end's 160 cycles a sample, so each slot lasts 160 x 0.8138 ns and the SSB
# period of 153,600 slots 20.0 ms. The windows cut the sign-off runs' activity, so those runs must take
# the workload at the same spacing.
POWER_SLOT := 160
POWER_WORKLOAD := test=workload +slot=$(POWER_SLOT)
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/srch_slice_1229.json"))["clocks"][0]["period_ns"])')
POWER_OUT_SLOTS := 150
SEARCH_POSITIONS := 1024
SSB_PERIOD_SAMPLES := 153600
POWER_JOBS ?= 4
POWER_SLICE_WHOLE ?= $(BUILD)/signoff/srch_slice_1229
POWER_TOP_WHOLE ?= $(BUILD)/signoff/srch_top_1229
POWER_SLICE_WHOLE_RUN ?= sign-off
POWER_TOP_WHOLE_RUN ?= sign-off
POWER_ENABLE_PIN := ce_in
POWER_ESTIMATE ?=
POWER_REUSE ?=

include tools/power_windows.mk

POWER_SLICE_OPTIONS = --config signoff/srch_slice_1229.toml --whole $(POWER_SLICE_WHOLE)
POWER_TOP_OPTIONS = --config signoff/srch_top_1229.toml --whole $(POWER_TOP_WHOLE) --block srch_slice \
  --block-config signoff/srch_slice_1229.toml --block-whole $(POWER_SLICE_WHOLE)
POWER_WINDOW_OPTIONS = --probe $(POWER_WORDS) --run $(POWER_RUN) --out $(POWER_OUT) --signoff-dir $(BUILD)/signoff \
  --period-ns $(POWER_PERIOD_NS) --out-slots $(POWER_OUT_SLOTS) --positions $(SEARCH_POSITIONS) \
  --period-samples $(SSB_PERIOD_SAMPLES) --jobs $(POWER_JOBS) $(if $(POWER_REUSE),--reuse) \
  $(if $(POWER_ESTIMATE),--enable-pin $(POWER_ENABLE_PIN))

.PHONY: power-record power-classes power-figures
power-record: power-words
	@for whole in $(POWER_SLICE_WHOLE) $(POWER_TOP_WHOLE); do \
	  grep -q -- '+slot=$(POWER_SLOT) ' $$whole/activity/run.log.cmd || \
	  { echo "FAIL power record: the activity of $$whole is not the workload at $(POWER_SLOT) cycles a sample"; exit 1; }; \
	done
	python3 scripts/power_record.py slice $(POWER_SLICE_OPTIONS) --whole-run $(POWER_SLICE_WHOLE_RUN) \
	  $(POWER_WINDOW_OPTIONS) --table $(POWER_OUT)/srch_slice.rst
	python3 scripts/power_record.py top $(POWER_TOP_OPTIONS) --whole-run $(POWER_TOP_WHOLE_RUN) \
	  $(POWER_WINDOW_OPTIONS) --table $(POWER_OUT)/srch_top.rst

# The classes of the last sign-off runs alone, which the planted fault of the top's sign-off reads.
power-classes:
	python3 scripts/power_record.py slice $(POWER_SLICE_OPTIONS) --whole-run $(POWER_SLICE_WHOLE_RUN) --whole-only \
	  --table $(POWER_OUT)/srch_slice_classes.rst

# The figures alone, from the report, for the planted fault: sign-off's copies of the project leave out
# the instance tables.
power-figures:
	python3 scripts/power_record.py slice $(POWER_SLICE_OPTIONS) --whole-run $(POWER_SLICE_WHOLE_RUN) --whole-only \
	  --figures-only --table $(POWER_OUT)/srch_slice_classes.rst

# SPARE CELLS
# The spares of each final layout, one row a cell and one a group, for the
# integration notes and the next metal-only change, and how full the global
# route's gcells under the groups are on the layers that an edit would use.
SPARE_OUT := $(BUILD)/spares
SPARE_SLICE_DEF ?= $(BUILD)/srch_slice/final/srch_slice.def
SPARE_TOP_DEF ?= $(BUILD)/srch_top/final/srch_top.def

.PHONY: spare-report
spare-report:
	@mkdir -p $(SPARE_OUT)
	python3 scripts/spare_table.py $(SPARE_SLICE_DEF) --cells doc/generated/srch_slice_spare_cells.csv \
	  --groups doc/generated/srch_slice_spare_groups.csv
	python3 scripts/spare_table.py $(SPARE_TOP_DEF) --cells doc/generated/srch_top_spare_cells.csv \
	  --groups doc/generated/srch_top_spare_groups.csv
	. $(SLICE_VARS) && python3 scripts/spare_gcells.py --def $(SLICE_RESULTS)/5_1_grt.def --guides $(SLICE_RESULTS)/route.guide \
	  --lef $$PLATFORM_DIR/lef/asap7sc7p5t_28_*_1x_*.lef --layers M2 M3 M4 | tee $(SPARE_OUT)/srch_slice_gcells.txt
	. $(TOP_VARS) && python3 scripts/spare_gcells.py --def $(TOP_RESULTS)/5_1_grt.def --guides $(TOP_RESULTS)/route.guide \
	  --lef $$PLATFORM_DIR/lef/asap7sc7p5t_28_*_1x_*.lef --layers M2 M3 M4 M5 | tee $(SPARE_OUT)/srch_top_gcells.txt

# REGISTER BRANCH WINDOW
# Setup at SS plus hold at FF on each endpoint that a branch port starts, from
# a sign-off run of the slice.
BRANCH_RUN ?= $(BUILD)/signoff/srch_slice_1229

.PHONY: branch-window
branch-window:
	python3 scripts/branch_window.py $(BRANCH_RUN)

# PIN TABLE
# The pin file handed to the front end and the control DSP is written from the top's final database.
# The check holds the file and the final database's own pins to the table of the integration note.
PIN_TABLE_DEF ?= $(BUILD)/srch_top/final/srch_top.def
PIN_TABLE_LOGS ?= $(BUILD)/pin_table

.PHONY: pin-table pin-table-check
pin-table:
	@mkdir -p $(PIN_TABLE_LOGS)
	@. $(TOP_VARS) && PIN_DEF=$(PIN_TABLE_DEF) PIN_FILE=$(TOP_PIN_FILE) $(OPENROAD) -no_init -threads 1 -exit \
	  scripts/pin_table.tcl > $(PIN_TABLE_LOGS)/pin_table.log 2>&1 || { tail -20 $(PIN_TABLE_LOGS)/pin_table.log; exit 1; }
	@grep '^pin table:' $(PIN_TABLE_LOGS)/pin_table.log

pin-table-check:
	@mkdir -p $(PIN_TABLE_LOGS)
	@. $(TOP_VARS) && CHECKS='pin_order pin_file' CHECK_DEF=$(PIN_TABLE_DEF) CHECK_LIMITS=signoff/srch_top_1229.limits.toml \
	  $(TOP_PIN_TABLE) $(OPENROAD) -no_init -threads 1 -exit scripts/check_floorplan.tcl > $(PIN_TABLE_LOGS)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|^  ' $(PIN_TABLE_LOGS)/check.log || tail -20 $(PIN_TABLE_LOGS)/check.log; exit $$status

# HAND-OFF
# Views of both levels for chip integration, from the final databases. The
# slice's abstract and Liberty views are copies of what its abstract stage
# wrote, which are the views that the top was built and signed off on. The
# kit's extraction rules hold one RC corner, so each level gets one SPEF, named
# after that corner and read at slow, typical and fast alike.
HANDOFF := $(BUILD)/handoff
HANDOFF_KEYS := $(HANDOFF)/keys
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_RC_CORNER := nominal
HANDOFF_SUPPLY_LAYERS := M8 M9
HANDOFF_TOP_BLOCKED_LAYER := M7
HANDOFF_TOP_PINS := 273
HANDOFF_BOUNDS := $(HANDOFF)/srch_top/srch_top_bounds.sdc

SLICE_HANDOFF_LIBS_slow = $$SLOW_LIB_FILES
SLICE_HANDOFF_LIBS_typical = $$TYPICAL_LIB_FILES
SLICE_HANDOFF_LIBS_fast = $$FAST_LIB_FILES
TOP_HANDOFF_LIBS_slow = $$SLOW_LIB_FILES
TOP_HANDOFF_LIBS_typical = $$TC_NLDM_LIB_FILES $(BUILD)/srch_slice/abstract/srch_slice_typical.lib
TOP_HANDOFF_LIBS_fast = $$FAST_LIB_FILES

# Each mode's SDC is the constraints file as read in a session of its own,
# written out whole, so that it needs neither the mode variable nor the
# sign-off helper that the constraints file sources.
# $(1) level, $(2) design, $(3) mode, $(4) more settings
define handoff_session
. $($(1)_VARS) && HANDOFF_SLOW_LIBS="$($(1)_HANDOFF_LIBS_slow)" HANDOFF_TYPICAL_LIBS="$($(1)_HANDOFF_LIBS_typical)" \
  HANDOFF_FAST_LIBS="$($(1)_HANDOFF_LIBS_fast)" HANDOFF_ODB=$($(1)_RESULTS)/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF)/$(2)/$(2)_$(HANDOFF_RC_CORNER).spef HANDOFF_CONSTRAINTS=constraints/$(2).sdc \
  HANDOFF_MODE=$(3) HANDOFF_SDC=$(HANDOFF)/$(2)/$(2)_$(3).sdc $(4) \
  $(LAYOUT_SCRIPT_CMD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/$(2)_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(2)_$(3).log; exit 1; }
endef

# The top's Liberty is written as the slice's is, by the abstract stage's script.
# $(1) level, $(2) design, $(3) corner
define handoff_liberty
. $($(1)_VARS) && VIEW_LIB_FILES="$($(1)_HANDOFF_LIBS_$(3))" VIEW_ODB=$($(1)_RESULTS)/6_final.odb \
  VIEW_RCX_RULES="$$RCX_RULES" SDC_FILE=constraints/$(2).sdc SDC_NO_DRIVERS=1 VIEW_LIB=$(HANDOFF)/$(2)/$(2)_$(3).lib \
  $(LAYOUT_SCRIPT_CMD) flow/scripts/block_abstract.tcl > $(HANDOFF_LOGS)/$(2)_liberty_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(2)_liberty_$(3).log; exit 1; }
endef

$(HANDOFF_KEYS)/srch_slice.key: FORCE $(SLICE_KEYS)/final.done $(SLICE_KEYS)/abstract.done
	$(call write_key,$@,$(SLICE_KEYS)/final.done $(SLICE_KEYS)/abstract.done constraints/srch_slice.sdc \
	  flow/scripts/handoff_views.tcl,$(HANDOFF_RC_CORNER))

$(HANDOFF_KEYS)/srch_slice.done: $(HANDOFF_KEYS)/srch_slice.key
	$(call begin_stage,handoff,srch_slice)
	@rm -rf $(HANDOFF)/srch_slice
	@mkdir -p $(HANDOFF)/srch_slice $(HANDOFF_LOGS)
	cp $(BUILD)/srch_slice/final/srch_slice.gds $(BUILD)/srch_slice/final/srch_slice.v $(HANDOFF)/srch_slice/
	cp $(BUILD)/srch_slice/abstract/srch_slice.lef $(addprefix $(BUILD)/srch_slice/abstract/srch_slice_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	  $(HANDOFF)/srch_slice/
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/srch_slice/srch_slice_$(HANDOFF_RC_CORNER).spef
	$(call handoff_session,SLICE,srch_slice,shift,)
	$(call handoff_session,SLICE,srch_slice,func,HANDOFF_BUDGETS=$(HANDOFF)/srch_slice/srch_slice_budgets.txt \
	  HANDOFF_BUDGET_SDCS="func $(HANDOFF)/srch_slice/srch_slice_func.sdc shift $(HANDOFF)/srch_slice/srch_slice_shift.sdc")
	$(call end_stage,handoff,srch_slice,$(HANDOFF)/srch_slice/*)

$(HANDOFF_KEYS)/srch_top.key: FORCE $(TOP_KEYS)/final.done $(SLICE_KEYS)/abstract.done
	$(call write_key,$@,$(TOP_KEYS)/final.done $(SLICE_KEYS)/abstract.done constraints/srch_top.sdc \
	  flow/scripts/handoff_views.tcl flow/scripts/block_abstract.tcl scripts/check_handoff_lef.tcl,$(HANDOFF_RC_CORNER) \
	  $(HANDOFF_SUPPLY_LAYERS) $(HANDOFF_TOP_BLOCKED_LAYER) $(HANDOFF_TOP_PINS))

$(HANDOFF_KEYS)/srch_top.done: $(HANDOFF_KEYS)/srch_top.key
	$(call begin_stage,handoff,srch_top)
	@rm -rf $(HANDOFF)/srch_top
	@mkdir -p $(HANDOFF)/srch_top $(HANDOFF_LOGS)
	cp $(BUILD)/srch_top/final/srch_top.gds $(BUILD)/srch_top/final/srch_top.v $(HANDOFF)/srch_top/
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/srch_top/srch_top_$(HANDOFF_RC_CORNER).spef
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_liberty,TOP,srch_top,$(corner))$(newline))
	$(call handoff_session,TOP,srch_top,shift,)
	$(call handoff_session,TOP,srch_top,func,HANDOFF_LEF=$(HANDOFF)/srch_top/srch_top.lef \
	  HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)" HANDOFF_TOP_BLOCKED_LAYER=$(HANDOFF_TOP_BLOCKED_LAYER) \
	  HANDOFF_BOUNDS=$(HANDOFF_BOUNDS) \
	  HANDOFF_BOUND_SDCS="func $(HANDOFF)/srch_top/srch_top_func.sdc shift $(HANDOFF)/srch_top/srch_top_shift.sdc")
	CHECK_LEF=$(HANDOFF)/srch_top/srch_top.lef CHECK_SUPPLIES='VDD VSS' CHECK_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_LAYERS)' \
	  CHECK_TOP_BLOCKED_LAYER=$(HANDOFF_TOP_BLOCKED_LAYER) CHECK_PIN_LAYER=M5 CHECK_SIGNAL_PINS=$(HANDOFF_TOP_PINS) \
	  tclsh scripts/check_handoff_lef.tcl
	$(call end_stage,handoff,srch_top,$(HANDOFF)/srch_top/*)

.PHONY: handoff handoff-readback
handoff: $(SLICE_KEYS)/final.done $(TOP_KEYS)/final.done $(SLICE_KEYS)/abstract.done \
  $(HANDOFF_KEYS)/srch_slice.done $(HANDOFF_KEYS)/srch_top.done

# READ-BACK
# Each level's views are read as an integrator reads them, in one session for
# each corner: worst setup at slow and worst hold at fast in the functional
# mode, beside the figures of the level's last sign-off run. The top is read
# with the slice's hand-off LEF and Liberty. Each session runs again on
# sign-off's own parasitics, which tells the SPEF's share of a difference from
# the SDC's. The record of the run is written again from the results. The
# sessions run in OpenROAD, the timer of sign-off, because the layout tool
# takes a port path's reference pin late at the launch and early at the
# capture with no reconvergence credit, and read the slice's result links
# 32 ps below OpenROAD (run handoff-r1).
#
# The top's crossing bounds are read on its netlist, where they must leave
# the worst path where it was, and on its own Liberty and LEF in a wrapper,
# before and after the bounds file, which is what a reader of that view sees.
READBACK := $(HANDOFF)/readback
HANDOFF_RUN ?= handoff-r1
READBACK_BOUNDS ?= $(HANDOFF_BOUNDS)

# $(1) level, $(2) design, $(3) corner, $(4) path delay, $(5) sign-off figure, $(6) Liberty, $(7) block LEFs,
# $(8) SPEF, $(9) result name, $(10) more settings
define readback_command
. $($(1)_VARS) && READBACK_DESIGN=$(2) READBACK_CORNER=$(3) READBACK_PATH_DELAY=$(4) READBACK_FIGURE=$(5) \
  READBACK_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" READBACK_LIBS="$(6)" READBACK_BLOCK_LEFS="$(7)" \
  READBACK_NETLIST=$(HANDOFF)/$(2)/$(2).v READBACK_SPEF=$(8) READBACK_SDC=$(HANDOFF)/$(2)/$(2)_func.sdc \
  READBACK_REPORT=$(BUILD)/signoff/$(2)_1229/report.json READBACK_RESULT=$(READBACK)/$(9).txt $(10) \
  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/handoff_readback.tcl > $(READBACK)/$(9).log 2>&1
endef

define readback_session
$(call readback_command,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10)) || { tail -20 $(READBACK)/$(9).log; exit 1; }
@grep '^readback' $(READBACK)/$(9).log
endef

# $(1) to $(7) as above, $(8) sign-off corner, $(9) more settings
define readback_level
$(call readback_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(HANDOFF)/$(2)/$(2)_$(HANDOFF_RC_CORNER).spef,$(2)_$(3),$(9))
$(call readback_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(BUILD)/signoff/$(2)_1229/parasitics/$(8).spef,$(2)_$(3)_signoff_rc,$(9))
endef

# The top on its own Liberty and LEF, in a wrapper with the top's port names.
# $(1) macro, $(2) corner, $(3) path delay, $(4) sign-off figure, $(5) cell Liberty, $(6) result name, $(7) bounds file
define readback_top_view
$(call $(1),TOP,srch_top,$(2),$(3),$(4),$(5) $(HANDOFF)/srch_top/srch_top_$(2).lib,$(HANDOFF)/srch_top/srch_top.lef,,$(6),READBACK_VIEW=liberty READBACK_WRAPPER=$(READBACK)/srch_top_context.v READBACK_BOUNDS=$(7))
endef

# The planted fault is the bounds file without its reset lines, which the
# view's read-back must refuse.
PLANTED_FAULT_SAYS := crossing bounds FAIL in the liberty view: reset_main

handoff-readback: handoff
	@rm -rf $(READBACK)
	@mkdir -p $(READBACK)
	$(call readback_level,SLICE,srch_slice,slow,max,setup_slack_func_SS_ns,$$SLOW_LIB_FILES,,SS)
	$(call readback_level,SLICE,srch_slice,fast,min,hold_slack_func_FF_ns,$$FAST_LIB_FILES,,FF)
	$(call readback_level,TOP,srch_top,slow,max,setup_slack_func_SS_ns,$$WC_NLDM_LIB_FILES \
	  $(HANDOFF)/srch_slice/srch_slice_slow.lib,$(HANDOFF)/srch_slice/srch_slice.lef,SS,READBACK_BOUNDS=$(READBACK_BOUNDS))
	$(call readback_level,TOP,srch_top,fast,min,hold_slack_func_FF_ns,$$BC_NLDM_LIB_FILES \
	  $(HANDOFF)/srch_slice/srch_slice_fast.lib,$(HANDOFF)/srch_slice/srch_slice.lef,FF,READBACK_BOUNDS=$(READBACK_BOUNDS))
	$(call readback_top_view,readback_session,slow,max,setup_slack_func_SS_ns,$$WC_NLDM_LIB_FILES,srch_top_slow_liberty,$(READBACK_BOUNDS))
	$(call readback_top_view,readback_session,fast,min,hold_slack_func_FF_ns,$$BC_NLDM_LIB_FILES,srch_top_fast_liberty,$(READBACK_BOUNDS))
	grep -v 'rst_n' $(READBACK_BOUNDS) > $(READBACK)/planted_fault.sdc
	if $(call readback_top_view,readback_command,slow,max,setup_slack_func_SS_ns,$$WC_NLDM_LIB_FILES,planted_fault,$(READBACK)/planted_fault.sdc); then \
	  echo "readback: the bounds file without its reset lines passed"; exit 1; fi
	grep -q '$(PLANTED_FAULT_SAYS)' $(READBACK)/planted_fault.log || { tail -5 $(READBACK)/planted_fault.log; exit 1; }
	@echo "readback: planted fault refused ($(PLANTED_FAULT_SAYS))"
	python3 scripts/handoff_record.py $(HANDOFF_RUN) $(HANDOFF) runs/handoff_readback.rst

# BUS REPORT
# The routed buses of both levels against the plan: layers and lengths from the final DEFs, each
# segment's delay and slacks from flat timing of mode func. The fragments go into the plan and the
# integration notes. BUS_RUN names the run in them.
BUS_RUN ?= flat-b1
BUS_OUT := $(BUILD)/bus_report
BUS_TOP_DEF ?= $(BUILD)/srch_top/final/srch_top.def
BUS_SLICE_DEF ?= $(BUILD)/srch_slice/final/srch_slice.def
BUS_FLAT ?= $(BUILD)/srch_top/flat
BUS_PLAN_FRAGMENT := doc/generated/bus_plan_routed.rst
BUS_BUDGET_FRAGMENT := doc/generated/slice_budgets_routed.rst

# $(1) level, $(2) design, $(3) DEF
define bus_layout
. $($(1)_VARS) && BUS_STEP=layout BUS_LEVEL=$(2) BUS_DEF=$(3) BUS_DATA=$(BUS_OUT)/layout_$(2).tcl \
  $(OPENROAD) -no_init -threads 1 -exit scripts/bus_report.tcl > $(BUS_OUT)/layout_$(2).log 2>&1 \
  || { tail -20 $(BUS_OUT)/layout_$(2).log; exit 1; }
@grep -A20 '^bus report' $(BUS_OUT)/layout_$(2).log
endef

# $(1) corner
define bus_timing
. $(SLICE_VARS) && FLAT_LIB_FILES="$$$(shell echo $(1) | tr a-z A-Z)_LIB_FILES" FLAT_CORNER=$(1) BUS_STEP=timing \
  BUS_DATA=$(BUS_OUT)/timing_$(1).tcl FLAT_TOP_NETLIST=$(BUS_FLAT)/srch_top.v FLAT_SLICE_NETLIST=$(BUS_FLAT)/srch_slice.v \
  FLAT_TOP_SPEF=$(BUS_FLAT)/srch_top.spef FLAT_SLICE_SPEF=$(BUS_FLAT)/srch_slice.spef FLAT_SDC=constraints/srch_top.sdc \
  $(LAYOUT_SCRIPT_CMD) scripts/bus_report.tcl > $(BUS_OUT)/timing_$(1).log 2>&1 \
  || { tail -20 $(BUS_OUT)/timing_$(1).log; exit 1; }
@grep -A20 '^bus report' $(BUS_OUT)/timing_$(1).log
endef

# Hierarchical timing in OpenROAD leaves the wire across each slice pin without delay, so the
# segments are timed in the layout tool, as flat timing is. The report keeps to two threads.
.PHONY: bus-report
bus-report: NUM_CORES = 2
bus-report: flat-export
	@mkdir -p $(BUS_OUT)
	$(call bus_layout,TOP,top,$(BUS_TOP_DEF))
	$(call bus_layout,SLICE,slice,$(BUS_SLICE_DEF))
	$(call bus_timing,slow)
	$(call bus_timing,fast)
	BUS_STEP=write BUS_DATA=$(BUS_OUT)/bus_report.rst BUS_RUN=$(BUS_RUN) BUS_COMMIT=$$(git rev-parse --short HEAD) \
	  BUS_TOP_LAYOUT=$(BUS_OUT)/layout_top.tcl BUS_SLICE_LAYOUT=$(BUS_OUT)/layout_slice.tcl \
	  BUS_SLOW_TIMING=$(BUS_OUT)/timing_slow.tcl BUS_FAST_TIMING=$(BUS_OUT)/timing_fast.tcl \
	  BUS_PLAN_FRAGMENT=$(BUS_PLAN_FRAGMENT) BUS_BUDGET_FRAGMENT=$(BUS_BUDGET_FRAGMENT) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/bus_report.tcl > $(BUS_OUT)/write.log 2>&1 || { tail -20 $(BUS_OUT)/write.log; exit 1; }
	@grep '^bus report' $(BUS_OUT)/write.log
