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
