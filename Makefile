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

.PHONY: FORCE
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
	  flow/scripts/slice_pdn.tcl flow/scripts/slice_wire_rc.tcl,)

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
	  flow/scripts/slice_budgets.tcl \
	  tools/layout_hooks.tcl,)

# The placed slice must have every endpoint constrained and every constraint
# matched in each mode, legal macros and every supply pin on the grid.
# $(1) level, $(2) design, $(3) database name
define layout_checks
$(foreach mode,flow func shift,. $($(1)_VARS) && CHECK_ODB=$($(1)_RESULTS)/$(3).odb CHECK_SDC=constraints/$(2).sdc \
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
# register branches get their SLVT swaps again on those.
$(SLICE_KEYS)/route.key: FORCE $(SLICE_KEYS)/grt.done
	$(call write_key,$@,$(SLICE_KEYS)/grt.done flow/scripts/slice_route_timing.tcl flow/scripts/slice_budgets.tcl \
	  flow/scripts/slice_port_branch.tcl,)

$(SLICE_KEYS)/route.done: $(SLICE_KEYS)/route.key
	$(call begin_stage,srch_slice,route)
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	. $(SLICE_VARS) && ROUTE_ODB=$(SLICE_RESULTS)/5_route.odb SLICE_SDC=constraints/srch_slice.sdc \
	  ROUTE_REPORT=$(SLICE_REPORTS)/5_route_timing.rpt $(LAYOUT_SCRIPT_CMD) flow/scripts/slice_route_timing.tcl \
	  > $(SLICE_LOGS)/5_route_timing.log 2>&1
	$(call export_layout,SLICE,5_route)
	$(call publish,SLICE,srch_slice,5_route.def,route/srch_slice.def)
	$(call end_stage,srch_slice,route,$(addprefix $(SLICE_RESULTS)/5_route,.def .sdc))

# One session for each corner, and no driving cell on the inputs, so that each
# view holds its own corner's delays and no arc counts a driver twice. The
# views come from the most advanced database, the globally routed slice.
# $(1) level, $(2) design, $(3) corner, $(4) more settings
define block_view
. $($(1)_VARS) && VIEW_LIB_FILES="$$$(shell echo $(3) | tr a-z A-Z)_LIB_FILES" VIEW_ODB=$($(1)_RESULTS)/5_1_grt.odb \
  VIEW_WIRE_RC=flow/scripts/slice_wire_rc.tcl \
  SDC_FILE=constraints/$(2).sdc SDC_NO_DRIVERS=1 VIEW_LIB=$(BUILD)/$(2)/abstract/$(2)_$(3).lib $(4) \
  $(LAYOUT_SCRIPT_CMD) flow/scripts/block_abstract.tcl > $($(1)_LOGS)/abstract_$(3).log 2>&1
endef

VIEW_CORNERS := slow fast typical

$(SLICE_KEYS)/abstract.key: FORCE $(SLICE_KEYS)/grt.done
	$(call write_key,$@,$(SLICE_KEYS)/grt.done flow/scripts/block_abstract.tcl flow/scripts/slice_wire_rc.tcl \
	  constraints/srch_slice.sdc,$(VIEW_CORNERS))

$(SLICE_KEYS)/abstract.done: $(SLICE_KEYS)/abstract.key
	$(call begin_stage,srch_slice,abstract)
	@mkdir -p $(BUILD)/srch_slice/abstract
	$(call block_view,SLICE,srch_slice,slow,VIEW_LEF=$(BUILD)/srch_slice/abstract/srch_slice.lef)
	$(foreach corner,$(filter-out slow,$(VIEW_CORNERS)),$(call block_view,SLICE,srch_slice,$(corner),)$(newline))
	$(call end_stage,srch_slice,abstract,$(BUILD)/srch_slice/abstract/srch_slice.lef \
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
	  flow/scripts/top_pdn.tcl flow/scripts/top_dont_use.tcl,)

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
	  tools/layout_hooks.tcl,)

$(TOP_KEYS)/place.done: $(TOP_KEYS)/place.key
	$(call begin_stage,srch_top,place)
	$(TOP_ORFS) do-place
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
  $(LAYOUT_SCRIPT_CMD) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 || { tail -20 $(FLAT)/$(1)_$(2).log; exit 1; }
@grep '^flat timing' $(FLAT)/$(1)_$(2).log
endef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT)
	$(call flat_export,TOP,srch_top)
	$(call flat_export,SLICE,srch_slice)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner))$(newline)))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-abstract ci-flow
.PHONY: top-synth top-floorplan top-place top-cts top-grt
slice-synth: $(SLICE_KEYS)/synth.done
slice-floorplan: $(SLICE_KEYS)/floorplan.done
slice-place: $(SLICE_KEYS)/place.done
slice-cts: $(SLICE_KEYS)/cts.done
slice-grt: $(SLICE_KEYS)/grt.done
slice-route: $(SLICE_KEYS)/route.done
slice-abstract: $(SLICE_KEYS)/abstract.done
ci-flow: slice-place
top-synth: $(TOP_KEYS)/synth.done
top-floorplan: $(TOP_KEYS)/floorplan.done
top-place: $(TOP_KEYS)/place.done
top-cts: $(TOP_KEYS)/cts.done
top-grt: $(TOP_KEYS)/grt.done
