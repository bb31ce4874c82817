# BERNAU-IOC checks of targets outside the sign-off command, included by the project Makefile

FLOW_RUN ?= main
FLOW_RESULTS ?= $(CURDIR)/build/flow/$(FLOW_RUN)/results/asap7/bernau_ioc/base
CHECKS_WORK = $(CURDIR)/build/checks

.PHONY: check-scan check-scan-bad check-x check-x-bad check-final check-final-bad check-clocks check-clocks-bad \
  check-faults check-faults-bad

# Scan shift through every chain of the gate netlist
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_WORK = $(CHECKS_WORK)/$(FLOW_RUN)

check-scan:
	bash scripts/scan_shift/run.sh $(SCAN_ODB) $(SCAN_WORK)/scan

# The same simulation with one flop taken out of chain 5 must fail, and say why
check-scan-bad:
	mkdir -p $(SCAN_WORK)
	bash scripts/scan_shift/run.sh $(SCAN_ODB) $(SCAN_WORK)/scan_bad $(CURDIR)/tests/cases/scan_bypass_flop.tcl \
	  > $(SCAN_WORK)/scan_bad.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|ok|Damage|SCAN SHIFT)" $(SCAN_WORK)/scan_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL: the chains shift through" $(SCAN_WORK)/scan_bad.log; then \
	    echo "FAIL: the scan shift simulation did not refuse the damaged chain"; exit 1; fi; \
	  echo "PASS: the scan shift simulation refused the damaged chain"

# Four-state reset simulation of the RTL, or of a copy in X_RTL
X_WORK = $(CHECKS_WORK)/x_check

X_RTL ?=

check-x:
	$(if $(X_RTL),X_RTL=$(X_RTL)) bash scripts/x_check/run.sh $(X_WORK)/good

# The same simulation with the interrupt register held unknown must fail on csr_irq
check-x-bad:
	mkdir -p $(X_WORK)
	$(if $(X_RTL),X_RTL=$(X_RTL)) bash scripts/x_check/run.sh $(X_WORK)/bad $(CURDIR)/tests/cases/x_irq_without_reset.vh > $(X_WORK)/bad.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|X check: with|X CHECK)" $(X_WORK)/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL: csr_irq is unknown" $(X_WORK)/bad.log; then \
	    echo "FAIL: the four-state simulation did not report the unknown csr_irq"; exit 1; fi; \
	  echo "PASS: the four-state simulation refused the unknown interrupt"

# SLVT share and utilization of the final design
CHECK_FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

check-final:
	CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) \
	  openroad -exit -no_init -threads 2 scripts/check_final.tcl

# The same check with half the LVT cells swapped to SLVT in memory must fail on the share
check-final-bad:
	mkdir -p $(SCAN_WORK)
	CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) \
	  CHECK_DAMAGE=$(CURDIR)/tests/cases/final_slvt_swap.tcl \
	  openroad -exit -no_init -threads 2 scripts/check_final.tcl > $(SCAN_WORK)/final_bad.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|ok|Damage|CHECK)" $(SCAN_WORK)/final_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL: .* SLVT" $(SCAN_WORK)/final_bad.log; then \
	    echo "FAIL: the final check did not refuse the SLVT swap"; exit 1; fi; \
	  echo "PASS: the final check refused the SLVT swap"

# Macro clock pins traced to the clk port through buffers and inverters alone
CHECK_CLOCKS_ODB ?= $(FLOW_RESULTS)/6_final.odb

check-clocks:
	CHECK_ODB=$(CHECK_CLOCKS_ODB) openroad -exit -no_init -threads 2 scripts/check_clocks.tcl

# The same check with one macro clock pin moved to a clk_reg leaf must fail
check-clocks-bad:
	mkdir -p $(SCAN_WORK)
	CHECK_ODB=$(CHECK_CLOCKS_ODB) CHECK_DAMAGE=$(CURDIR)/tests/cases/macro_clock_on_clk_reg.tcl \
	  openroad -exit -no_init -threads 2 scripts/check_clocks.tcl > $(SCAN_WORK)/clocks_bad.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|Damage|CHECK|\[ERROR)" $(SCAN_WORK)/clocks_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^\[ERROR FLW-0933\] .* is clocked from 'clk_reg'" $(SCAN_WORK)/clocks_bad.log; then \
	    echo "FAIL: the clock check did not refuse the macro on clk_reg"; exit 1; fi; \
	  echo "PASS: the clock check refused the macro on clk_reg"

# One-line RTL faults, each of which a bench test must catch (tests/cases/fault_*.txt)
FAULT_CASES = $(filter-out %/fault_none.txt,$(wildcard $(CURDIR)/tests/cases/fault_*.txt))
FAULT_WORK = $(CHECKS_WORK)/faults

check-faults:
	@status=0; \
	  for case in $(FAULT_CASES); do \
	    name=$$(basename $$case .txt); \
	    echo "fault case $$name"; \
	    python3 scripts/fault_bench/run.py $$case $(FAULT_WORK)/$$name || status=1; \
	  done; \
	  exit $$status

# The same run on a case that changes nothing must fail, since the bench passes
check-faults-bad:
	mkdir -p $(FAULT_WORK)
	python3 scripts/fault_bench/run.py $(CURDIR)/tests/cases/fault_none.txt $(FAULT_WORK)/none \
	  > $(FAULT_WORK)/none.log 2>&1; \
	  status=$$?; \
	  grep -E "^(fault|FAULT)" $(FAULT_WORK)/none.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAULT CHECK FAILED: the bench passed" $(FAULT_WORK)/none.log; then \
	    echo "FAIL: the fault check did not refuse a case that changes nothing"; exit 1; fi; \
	  echo "PASS: the fault check refused a case that changes nothing"
