# BERNAU-IOC build and test targets

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/bernau_ioc.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

.PHONY: all ci ci-function ci-flow test model flow-finish signoff clean

all: flow-place

# Checks run on every landing. The function checks run beside the flow, which takes most of the
# time, and print their log when both have ended; either failing fails the target.
CI_FUNCTION_LOG = build/ci_function.log
ci:
	mkdir -p build
	$(MAKE) ci-function > $(CI_FUNCTION_LOG) 2>&1 & function_pid=$$!; \
	  $(MAKE) ci-flow; flow_status=$$?; \
	  wait $$function_pid; function_status=$$?; \
	  cat $(CI_FUNCTION_LOG); \
	  echo "ci: function checks exit $$function_status, flow checks exit $$flow_status"; \
	  [ $$function_status -eq 0 ] && [ $$flow_status -eq 0 ]

ci-function:
	$(MAKE) test
	$(MAKE) check-x
	$(MAKE) check-x-bad
	$(MAKE) check-faults
	$(MAKE) check-faults-bad

ci-flow:
	$(MAKE) flow-ci

# Cores of the function checks, which share the machine with the CI flow (FLOW_CI_CORES)
TEST_JOBS = 4

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function -j $(TEST_JOBS)

# Early sign-off of constraints and taps on the globally placed design
flow-ci-early:
	$(FLOW_TIME) signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_ODB) --out $(SIGNOFF_OUT)/early -j $(FLOW_CI_EARLY_JOBS)

# Clock tree, routing and GDS, from the placed design
flow-finish: flow-place
	$(MAKE) flow-after-place

# Every stage to GDS, the complete sign-off run, the project's own checks and the hand-off views
signoff: flow-finish
	signoff run $(SIGNOFF_CONFIG) -D run=$(FLOW_RUN) --out $(SIGNOFF_OUT)/full; \
	  status=$$?; \
	  $(MAKE) check-scan check-x check-final check-clocks || status=1; \
	  $(MAKE) views views-read views-read-bad || status=1; \
	  exit $$status

# Protocol models, outside CI
model:
	bash murphi/run.sh

clean:
	rm -rf build/flow build/signoff build/murphi
