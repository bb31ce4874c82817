# BERNAU-IOC build and test targets

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/bernau_ioc.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

.PHONY: all ci test model flow-finish signoff clean

all: flow-place

# Checks run on every landing
ci: test check-x check-x-bad flow-ci flow-ci-early
	$(MAKE) flow-check-bad FLOW_RUN=$(FLOW_CI_RUN) FLOW_CHECK_ODB=$(FLOW_CI_ODB)

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Early sign-off of constraints and taps on the globally placed design
flow-ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_ODB) --out $(SIGNOFF_OUT)/early

# Clock tree, routing and GDS, from the placed design
flow-finish: flow-place
	$(MAKE) flow-after-place

# Every stage to GDS, the complete sign-off run, the project's own checks and the hand-off views
signoff: flow-finish
	signoff run $(SIGNOFF_CONFIG) -D run=$(FLOW_RUN) --out $(SIGNOFF_OUT)/full; \
	  status=$$?; \
	  $(MAKE) check-scan check-x check-final || status=1; \
	  exit $$status

# Protocol models, outside CI
model:
	bash murphi/run.sh

clean:
	rm -rf build/flow build/signoff build/murphi
