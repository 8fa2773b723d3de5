EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# EQUIVALENCE
# gatesyn writes the reference from the RTL with the scan outputs left out,
# laypnr writes the placed netlist without them, and eqcheck proves one against
# the other with the synthesis stages as hints. eqcheck refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real folder
# and reads everything from in/ below it. Only exit 0 is a pass. The last step
# is not echoed, so that its FAIL words appear only when it fails.
# $(1) level, $(2) design, $(3) RTL file list, $(4) database, $(5) stages, $(6) job template, $(7) folder
define equivalence_check
@test -d $(5) || { echo "FAIL equivalence $(2): no synthesis stages in $(5), synthesis must run again"; exit 1; }
rm -rf $(7)
mkdir -p $(7)/in
. $($(1)_VARS) && $(GATESYN) ref --top $(2) $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) --remove-port scan_out \
  --findings $(7)/in/findings.txt -o $(7)/in/reference.v $(call rtl_files,$(3)) > $(7)/reference.log 2>&1 \
  || { tail -20 $(7)/reference.log; echo "FAIL equivalence $(2): no reference"; exit 1; }
. $($(1)_VARS) && EQUIV_ODB=$($(1)_RESULTS)/$(4) EQUIV_NETLIST=$(7)/in/netlist.v \
  $(LAYPNR) -no_init -exit tools/equivalence_netlist.tcl > $(7)/netlist.log 2>&1 \
  || { tail -20 $(7)/netlist.log; echo "FAIL equivalence $(2): no netlist"; exit 1; }
cp -r $(5) $(7)/in/stages
. $($(1)_VARS) && sed -e "s|@LIBERTY@|$$(printf "'%s', " $$SLOW_LIB_FILES | sed 's/, $$//')|" \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(6) > $(7)/job.yaml
@cd $$(realpath $(7)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h -o 'Verdict: .*' run.log | cut -c1-400 || tail -20 run.log; \
  if [ $$status -eq 0 ]; then echo "PASS equivalence $(2): $(4) equals the RTL"; \
  elif [ $$status -eq 1 ]; then echo "FAIL equivalence $(2): $(4) differs from the RTL, see $(7)/run.log"; exit 1; \
  else echo "FAIL equivalence $(2): no verdict (exit $$status), see $(7)/run.log"; exit 1; fi; }
endef

# TOP
# The slices enter the reference as the cell of their timing view and are
# compared at their pins, so no slice netlist is read. The netlist comes from a
# final database or a Verilog file of the layout. The chains join the slices'
# scan inputs to scan_in where the RTL ties them low, so the copy ties them low
# again, as sign-off's functional comparison holds them.
#
# The proof starts from reset, held for four ticks: two synchronizer stages,
# the reset register and the first clearing edge. Release 1.3's ECO needed the
# reset for its spare flop, which matched no register of the RTL by name, and
# the top's proof keeps it. The synthesis stages of the same RTL serve as hints
# where they exist. They are not believed, so stages of an older RTL cost only
# time.
# $(1) design, $(2) RTL file list, $(3) netlist or database, $(4) stages or nothing, $(5) folder
TOP_EQUIV_TIE_LOW := u_slice_*/scan_in*
TOP_EQUIV_TIE_CELL := TIELOx1_ASAP7_75t_R
TOP_EQUIV_BUDGET_S ?= 900

define top_equivalence_check
@test -f $(2) || { echo "FAIL equivalence $(1): no file list $(2)"; exit 1; }
@test -f $(3) || { echo "FAIL equivalence $(1): no netlist $(3)"; exit 1; }
rm -rf $(5)
mkdir -p $(5)/in
@date +%s > $(5)/start
. $(TOP_VARS) && $(GATESYN) ref --top srch_top $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) --blackbox srch_slice \
  --remove-port scan_out --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(call rtl_files,$(2)) > $(5)/reference.log 2>&1 \
  || { tail -20 $(5)/reference.log; echo "FAIL equivalence $(1): no reference"; exit 1; }
. $(TOP_VARS) && $(if $(filter %.odb,$(3)),EQUIV_ODB=$(3),EQUIV_VERILOG=$(3) EQUIV_TOP=srch_top) EQUIV_NETLIST=$(5)/in/netlist.v \
  EQUIV_TIE_LOW='$(TOP_EQUIV_TIE_LOW)' EQUIV_TIE_CELL=$(TOP_EQUIV_TIE_CELL) \
  $(LAYPNR) -no_init -exit tools/equivalence_netlist.tcl > $(5)/netlist.log 2>&1 \
  || { tail -20 $(5)/netlist.log; echo "FAIL equivalence $(1): no netlist"; exit 1; }
@grep '^equivalence netlist' $(5)/netlist.log
$(if $(wildcard $(4)),cp -r $(4) $(5)/in/stages,@echo "equivalence $(1): no synthesis stages$(if $(4), in $(4)), the proof runs without hints")
. $(TOP_VARS) && sed -e "s|@LIBERTY@|$$(printf "'%s', " $$SLOW_LIB_FILES | sed 's/, $$//')|" \
  -e "s|@HINTS@|$(if $(wildcard $(4)),hints: ['in/stages'])|" -e '/^$$/d' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(TOP_EQUIV_BUDGET_S)|' tools/equivalence_top.yaml > $(5)/job.yaml
@cd $$(realpath $(5)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  took="$$(( $$(date +%s) - $$(cat start) )) s"; \
  grep -h -o 'Verdict: .*' run.log | cut -c1-400 || tail -20 run.log; \
  if [ $$status -eq 0 ]; then echo "PASS equivalence $(1): $(3) equals the RTL of $(2) ($$took)"; \
  elif [ $$status -eq 1 ]; then echo "FAIL equivalence $(1): $(3) differs from the RTL of $(2), see $(5)/run.log ($$took)"; exit 1; \
  else echo "FAIL equivalence $(1): no verdict (exit $$status), see $(5)/run.log ($$took)"; exit 1; fi; }
endef

# The top's synthesis keeps its stages, which guide the proof. Without them the
# proof of release 2.0's top ended with no answer after 736 s of its 900. The
# target rebuilds nothing.
TOP_EQUIV_NETLIST ?= $(BUILD)/srch_top/final/srch_top.v
TOP_EQUIV_STAGES ?= $(TOP_STAGES)
TOP_EQUIV_DIR ?= $(BUILD)/equivalence_top/base

.PHONY: top-equivalence
top-equivalence:
	$(call top_equivalence_check,srch_top,$(TOP_FILE_LIST),$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_STAGES),$(TOP_EQUIV_DIR))

