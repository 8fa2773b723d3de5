POPPY ?= poppy
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

NETSIM = $(BUILD)/netsim
NETSIM_THREADS ?= 2
NETSIM_TIMEOUT_S ?= 1800
SLICE_NETLIST ?= $(BUILD)/srch_slice/final/srch_slice.v
TOP_NETLIST ?= $(BUILD)/srch_top/final/srch_top.v

# CLOCK
# clk runs at the design's period, and the top's ctl_clk stays at 4.069 ns.
NETSIM_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("designs/srch_slice_1229.json"))["clocks"][0]["period_ns"])')

# CELL MODELS
# The kit has models of the RVT cells only. The L and SL cells of the
# netlists behave the same, so each gets a renamed copy in the build folder.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
NETSIM_CELLS = $(foreach vt,R L SL,$(NETSIM)/cells/asap7_$(vt).v)
NETSIM_SRAMS = sim/fakeram_256x64.sv sim/fakeram7_64x256.sv

$(BUILD)/netsim/cells/asap7_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODEL_FILES) > $@

# PROBES
# Registers of the netlists, read by name: the configuration registers
# behind the slice's clock gate, the slice's broadcast input register and
# the top's front end and launch registers.
SLICE_CONFIG_PROBES = threshold_probe=u_ctrl.threshold:21 base_probe=u_ctrl.frequency_base:32 \
  step_probe=u_ctrl.frequency_step:32
SLICE_WORD_PROBES = word_probe=u_ctrl.word:64 word_valid_probe=u_ctrl.word_valid:1
TOP_STAGE_PROBES = ingress_probe=u_ingress.input_valid:1 launch0_probe=u_seq.bc_col0_launch:1 \
  launch1_probe=u_seq.bc_col1_launch:1
TOP_SLICES = $(foreach slice,0 1 2 3 4 5 6 7,dut.u_slice_$(slice))

# $(1) folder
define top_probes
tclsh scripts/netsim_probes.tcl $(NETSIM)/$(1)/slice_probes.svh $(SLICE_NETLIST) "$(TOP_SLICES)" \
  $(SLICE_CONFIG_PROBES) $(SLICE_WORD_PROBES)
tclsh scripts/netsim_probes.tcl $(NETSIM)/$(1)/top_probes.svh $(TOP_NETLIST) dut $(TOP_STAGE_PROBES)
endef

# RUNS
# Four states from unknown everywhere: no flop or SRAM word is set at the
# start, and the netlists run without their specify blocks.
POPPY_NETLIST = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(NETSIM_THREADS) \
  --build-threads $(NETSIM_THREADS)

# $(1) check, $(2) folder, $(3) testbench, $(4) plusargs, $(5) netlists
define netsim_run
@start=$$(date +%s); \
timeout $(NETSIM_TIMEOUT_S) $(POPPY_NETLIST) +incdir+$(NETSIM)/$(2) --top $(3) $(4) tb/$(3).sv $(5) $(NETSIM_CELLS) \
  $(NETSIM_SRAMS) > $(NETSIM)/$(2)/run.log 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|  )' $(NETSIM)/$(2)/run.log || tail -20 $(NETSIM)/$(2)/run.log; \
echo "$(1) took $$(( $$(date +%s) - start )) s"; \
if [ $$status -ne 0 ] || ! grep -q '^PASS' $(NETSIM)/$(2)/run.log; then \
  echo "FAIL $(1): simulator exit $$status, see $(NETSIM)/$(2)/run.log"; exit 1; fi
endef

# $(1) check, $(2) netlists
define netsim_inputs
@for netlist in $(2); do test -f $$netlist || { echo "FAIL $(1): no netlist $$netlist"; exit 1; }; done
endef

.PHONY: reset-x-slice reset-x-top broadcast-latency netlist-sim

reset-x-slice: $(NETSIM_CELLS)
	$(call netsim_inputs,reset_x srch_slice,$(SLICE_NETLIST))
	@mkdir -p $(NETSIM)/reset_slice
	tclsh scripts/netsim_probes.tcl $(NETSIM)/reset_slice/probes.svh $(SLICE_NETLIST) dut $(SLICE_CONFIG_PROBES)
	$(call netsim_run,reset_x srch_slice,reset_slice,slice_reset_tb,+period_ns=$(NETSIM_PERIOD_NS),$(SLICE_NETLIST))

reset-x-top: $(NETSIM_CELLS)
	$(call netsim_inputs,reset_x srch_top,$(SLICE_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(NETSIM)/reset_top
	$(call top_probes,reset_top)
	$(call netsim_run,reset_x srch_top,reset_top,top_netlist_tb,+test=reset +period_ns=$(NETSIM_PERIOD_NS),$(SLICE_NETLIST) \
	  $(TOP_NETLIST))

broadcast-latency: $(NETSIM_CELLS)
	$(call netsim_inputs,broadcast_latency,$(SLICE_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(NETSIM)/broadcast
	$(call top_probes,broadcast)
	$(call netsim_run,broadcast_latency,broadcast,top_netlist_tb,+test=broadcast +period_ns=$(NETSIM_PERIOD_NS),\
	  $(SLICE_NETLIST) $(TOP_NETLIST))

netlist-sim: reset-x-slice reset-x-top broadcast-latency
