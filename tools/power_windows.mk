# POWER WINDOWS
# The workload runs on the RTL with the probes of scripts/power_window_probe.sv bound in, and the log
# gives the broadcast words at the first slice and the top's search phases.
POWER_WORDS_TIMEOUT_S ?= 600

.PHONY: power-words
power-words:
	@mkdir -p $(dir $(POWER_WORDS))
	@timeout $(POWER_WORDS_TIMEOUT_S) $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(NUM_CORES) \
	  --top srch_tb -f $(SLICE_FILE_LIST) -f $(TOP_FILE_LIST) $(NETSIM_SRAMS) sim/ICGx1_ASAP7_75t_R.sv -f tb/tb.f \
	  scripts/power_window_probe.sv +$(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS) > $(POWER_WORDS) 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_WORDS); then \
	    tail -20 $(POWER_WORDS); echo "FAIL power words: simulator exit $$status, see $(POWER_WORDS)"; exit 1; fi
	@echo "power words: $$(grep -c '^POWER WORD' $(POWER_WORDS)) words at the first slice"
