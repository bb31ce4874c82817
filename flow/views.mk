# BERNAU-IOC hand-off views, included by the project Makefile after flow/flow.mk

VIEWS_STAGE ?= 6_final
VIEWS_ODB = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_DIR = $(FLOW_WORK)/views
VIEWS_CORES = 4

# Before routing there is nothing to extract, and before the clock tree the clocks are ideal:
# make views FLOW_RUN=r4 VIEWS_STAGE=3_place
VIEWS_PARASITICS ?= $(if $(filter 5_% 6_%,$(VIEWS_STAGE)),extract,placement)
VIEWS_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(VIEWS_STAGE)),0,1)

# Run each step in an openroad session of its own, in the flow's environment. ORFS's run target
# pipes the log through tee, so each step must also end on its closing line.
VIEWS_RUN = $(FLOW_TIME) $(ORFS) NUM_CORES=$(VIEWS_CORES) \
            VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) run
VIEWS_DONE = grep -q "^Views: done" $(FLOW_LOGS)/views_$*.log || \
             { echo "FAIL: views_$* did not finish, see $(FLOW_LOGS)/views_$*.log"; exit 1; }

# Corners of the timing models, each with the names of the flow's variables that list its
# libraries. The SRAM macros have one typical view, which every corner reads.
VIEWS_CORNERS = ss tt ff
VIEWS_LIBS_ss = SLOW_LIB_FILES
VIEWS_LIBS_tt = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEWS_LIBS_ff = FAST_LIB_FILES

.PHONY: views views-input views-ss views-tt views-ff views-func views-shift views-layout \
        views-files views-read views-read-layout views-read-models views-read-func views-read-shift \
        views-read-bad

views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-input
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-ss
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-tt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-ff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-func
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-shift
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-files
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read

views-input:
	@test -f $(VIEWS_ODB) || { echo "FAIL: $(VIEWS_ODB) does not exist"; exit 1; }
	@echo "Views of $(VIEWS_ODB): parasitics by $(VIEWS_PARASITICS), clock tree built $(VIEWS_CLOCK_TREE)"
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)

# Liberty and SPEF of each corner, under the functional constraints, one corner to a session
views-ss views-tt views-ff: views-%:
	$(VIEWS_RUN) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SDC="$(addprefix $(CURDIR)/,$(SDC_FUNC))" \
	  RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl RUN_LOG_NAME_STEM=views_$*
	$(VIEWS_DONE)

# Constraints of each mode, with port budgets resolved against the tree at SS and FF, the
# corners of sign-off
VIEWS_SDC_func = $(SDC_FUNC)
VIEWS_SDC_shift = $(SDC_SHIFT)
views-func views-shift: views-%:
	$(VIEWS_RUN) VIEWS_MODE=$* VIEWS_SDC="$(addprefix $(CURDIR)/,$(VIEWS_SDC_$*))" \
	  VIEWS_MODE_CORNERS="ss ff" VIEWS_LIBS_ss="$(VIEWS_LIBS_ss)" VIEWS_LIBS_ff="$(VIEWS_LIBS_ff)" \
	  RUN_SCRIPT=$(CURDIR)/flow/views_mode.tcl RUN_LOG_NAME_STEM=views_$*
	$(VIEWS_DONE)

# Abstract LEF, netlists, pin order and scan chains
views-layout: views-%:
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout
	$(VIEWS_DONE)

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
	cd $(VIEWS_DIR) && find . -type f ! -name SHA256SUMS ! -path './read/*' | sort | xargs sha256sum > SHA256SUMS
	cat $(VIEWS_DIR)/SHA256SUMS

# Read the views back as the chip would: the abstract and the netlist in OpenROAD, then the
# timing models and each mode's constraints with the parasitics in OpenSTA against the netlist
VIEWS_READ_DIR = $(VIEWS_DIR)/read
VIEWS_READ_RUN = $(FLOW_TIME) $(ORFS) NUM_CORES=$(VIEWS_CORES) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_READ_DONE = grep -q "^Read back: done" $(FLOW_LOGS)/views_read_$*.log || \
                  { echo "FAIL: views_read_$* did not finish, see $(FLOW_LOGS)/views_read_$*.log"; exit 1; }

views-read:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read-models
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read-func
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read-shift
	grep -h "^Read back" $(foreach step,layout models func shift,$(FLOW_LOGS)/views_read_$(step).log) \
	  > $(VIEWS_READ_DIR)/summary.txt
	cat $(VIEWS_READ_DIR)/summary.txt

views-read-layout: views-read-%:
	mkdir -p $(VIEWS_READ_DIR)
	$(VIEWS_READ_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_read_layout.tcl RUN_LOG_NAME_STEM=views_read_$* run
	$(VIEWS_READ_DONE)

views-read-models views-read-func views-read-shift: views-read-%:
	mkdir -p $(VIEWS_READ_DIR)
	$(VIEWS_READ_RUN) OPENROAD_EXE=sta VIEWS_READ=$* \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODE_CORNERS="ss ff" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))") \
	  RUN_SCRIPT=$(CURDIR)/scripts/views_read_timing.tcl RUN_LOG_NAME_STEM=views_read_$* run
	$(VIEWS_READ_DONE)

# The read-back on damaged copies must fail, and say why: the abstract without one south pin, and
# the slow model with that pin renamed
VIEWS_BAD_DIR = $(FLOW_WORK)/views_bad
views-read-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	ln -s $(VIEWS_DIR)/bernau_ioc.v $(VIEWS_DIR)/bernau_ioc_pins.csv $(VIEWS_BAD_DIR)/
	sed '/^  PIN noc0_awid\[0\]$$/,/^  END noc0_awid\[0\]$$/d' $(VIEWS_DIR)/bernau_ioc.lef > $(VIEWS_BAD_DIR)/bernau_ioc.lef
	sed 's/pin("noc0_awid\[0\]")/pin("noc0_awid_gone")/' $(VIEWS_DIR)/bernau_ioc_ss.lib > $(VIEWS_BAD_DIR)/bernau_ioc_ss.lib
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read-layout FLOW_RUN=$(FLOW_RUN)_views_bad VIEWS_DIR=$(VIEWS_BAD_DIR) \
	  > $(VIEWS_BAD_DIR)/layout.log 2>&1 || { echo "FAIL: the read-back took the damaged abstract"; exit 1; }
	grep "FAULT" $(VIEWS_BAD_DIR)/layout.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-read-models FLOW_RUN=$(FLOW_RUN)_views_bad VIEWS_DIR=$(VIEWS_BAD_DIR) VIEWS_CORNERS=ss \
	  > $(VIEWS_BAD_DIR)/models.log 2>&1 || { echo "FAIL: the read-back took the damaged model"; exit 1; }
	grep "FAULT" $(VIEWS_BAD_DIR)/models.log
	echo "PASS: the read-back refused both damaged views"
