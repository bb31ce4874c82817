# BERNAU-IOC hand-off views, included by the project Makefile after flow/flow.mk

VIEWS_STAGE ?= 6_final
VIEWS_ODB = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_DIR = $(FLOW_WORK)/views

# Before routing there is nothing to extract, and before the clock tree the clocks are ideal:
# make views FLOW_RUN=r4 VIEWS_STAGE=3_place
VIEWS_PARASITICS ?= $(if $(filter 5_% 6_%,$(VIEWS_STAGE)),extract,placement)
VIEWS_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(VIEWS_STAGE)),0,1)

# Run each step in an openroad session of its own, in the flow's environment, on 2 threads
VIEWS_RUN = $(FLOW_TIME) $(ORFS) NUM_CORES=2 \
            VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) run

.PHONY: views views-input views-slow views-fast views-func views-shift views-layout views-files

views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-input
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-slow
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-fast
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-func
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-shift
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-files

views-input:
	@test -f $(VIEWS_ODB) || { echo "FAIL: $(VIEWS_ODB) does not exist"; exit 1; }
	@echo "Views of $(VIEWS_ODB): parasitics by $(VIEWS_PARASITICS), clock tree built $(VIEWS_CLOCK_TREE)"
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)

# Liberty and SPEF of each corner, under the functional constraints
views-slow views-fast: views-%:
	$(VIEWS_RUN) VIEWS_CORNER=$* VIEWS_SDC="$(addprefix $(CURDIR)/,$(SDC_FUNC))" \
	  RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl RUN_LOG_NAME_STEM=views_$*

# Constraints of each mode, with port budgets resolved against the tree at both corners
VIEWS_SDC_func = $(SDC_FUNC)
VIEWS_SDC_shift = $(SDC_SHIFT)
views-func views-shift: views-%:
	$(VIEWS_RUN) VIEWS_MODE=$* VIEWS_SDC="$(addprefix $(CURDIR)/,$(VIEWS_SDC_$*))" \
	  RUN_SCRIPT=$(CURDIR)/flow/views_mode.tcl RUN_LOG_NAME_STEM=views_$*

# Abstract LEF, netlists and pin order
views-layout:
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

# GDS, the committed constraints and the checksums
views-files:
	if [ "$(VIEWS_STAGE)" != 6_final ]; then \
	  echo "Views: no GDS before the final stage, skipped"; \
	elif [ -f $(FLOW_RESULTS)/6_final.gds ]; then \
	  cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/bernau_ioc.gds; \
	else \
	  echo "FAIL: $(FLOW_RESULTS)/6_final.gds does not exist"; exit 1; \
	fi
	mkdir -p $(VIEWS_DIR)/source
	cp $(sort $(SDC_FUNC) $(SDC_SHIFT)) $(VIEWS_DIR)/source/
	cd $(VIEWS_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cat $(VIEWS_DIR)/SHA256SUMS
