POPPY ?= poppy

# SCAN SHIFT SIMULATION
# The chains are traced from each level's final DEF, and the final netlist is
# shifted in the simulator against them.
SCAN_SHIFT = $(BUILD)/scan_shift
SCAN_SHIFT_SLICE_CHAINS := 4
SCAN_SHIFT_TOP_CHAINS := 36
SCAN_SHIFT_HOLD := --hold scan_en=1 --hold test_mode=1
SCAN_SHIFT_STDCELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_SIM = $(POPPY) sim --threads 1 --build-threads 2 -nospecify --timescale 1ns/1ps --seed 1 \
  --top scan_shift_tb tb/scan_shift_tb.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
  $(SCAN_SHIFT_STDCELLS)/asap7sc7p5t_*_RVT_*.v $(SCAN_SHIFT)/cells/asap7_L.v $(SCAN_SHIFT)/cells/asap7_SL.v

.PHONY: scan-shift-slice scan-shift-top

# The kit models only its regular threshold cells. The low and super-low
# threshold twins have the same functions, so they are copies under their own
# names, made outside the repository.
define scan_shift_models
@mkdir -p $(SCAN_SHIFT)/cells
@for vt in L SL; do \
  for model in $(SCAN_SHIFT_STDCELLS)/asap7sc7p5t_*_RVT_*.v; do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; \
  done > $(SCAN_SHIFT)/cells/asap7_$$vt.v; \
done
endef

# $(1) level, $(2) design, $(3) chains, $(4) more options of the tracer
define scan_shift_trace
. $($(1)_VARS) && python3 scripts/scan_chains.py --def $(BUILD)/$(2)/final/$(2).def --liberty "$$LIB_FILES" \
  $(SCAN_SHIFT_HOLD) --chains $(3) --out $(SCAN_SHIFT)/$(2).chains $(4) > $(SCAN_SHIFT)/$(2)_chains.log 2>&1
endef

# A fault in the trace still lets the chains that were traced be simulated,
# and the target fails on either.
# $(1) level, $(2) design, $(3) chains, $(4) netlists, $(5) more options of the tracer
define scan_shift_run
@mkdir -p $(SCAN_SHIFT)
$(call scan_shift_models)
@start=$$(date +%s); \
$(call scan_shift_trace,$(1),$(2),$(3),$(5)); traced=$$?; \
cat $(SCAN_SHIFT)/$(2)_chains.log; \
echo "== $(2) chains traced in $$(( $$(date +%s) - start )) s"; \
middle=$$(date +%s); \
$(SCAN_SHIFT_SIM) -G TOP=$(if $(filter TOP,$(1)),1,0) $(4) +chains_file=$(SCAN_SHIFT)/$(2).chains +chains=$(3) \
  > $(SCAN_SHIFT)/$(2)_sim.log 2>&1; simulated=$$?; \
grep -E '^(chain|scan shift|SCAN SHIFT|ERROR)' $(SCAN_SHIFT)/$(2)_sim.log || tail -20 $(SCAN_SHIFT)/$(2)_sim.log; \
echo "== $(2) shift simulated in $$(( $$(date +%s) - middle )) s"; \
grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT)/$(2)_sim.log || simulated=1; \
if [ $$traced -ne 0 ]; then echo "SCAN SHIFT FAIL: the chains of $(2) did not trace cleanly"; fi; \
[ $$traced -eq 0 ] && [ $$simulated -eq 0 ]
endef

scan-shift-slice:
	$(call scan_shift_run,SLICE,srch_slice,$(SCAN_SHIFT_SLICE_CHAINS),$(BUILD)/srch_slice/final/srch_slice.v)

# The top's chains through a slice take that slice's chains from its own trace.
scan-shift-top:
	@mkdir -p $(SCAN_SHIFT)
	$(call scan_shift_trace,SLICE,srch_slice,$(SCAN_SHIFT_SLICE_CHAINS),) || { cat $(SCAN_SHIFT)/srch_slice_chains.log; exit 1; }
	$(call scan_shift_run,TOP,srch_top,$(SCAN_SHIFT_TOP_CHAINS),$(BUILD)/srch_top/final/srch_top.v \
	  $(BUILD)/srch_slice/final/srch_slice.v,--block srch_slice=$(SCAN_SHIFT)/srch_slice.chains)
