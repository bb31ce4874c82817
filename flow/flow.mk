# BERNAU-IOC physical flow targets, included by the project Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_RUN ?= main
FLOW_WORK = $(CURDIR)/build/flow/$(FLOW_RUN)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bernau_ioc/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/bernau_ioc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/bernau_ioc/base
FLOW_VERILOG ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
FLOW_CORES = 6

# Constraints of the two sign-off modes; the flow's own list is in flow/config.mk
SDC_FUNC = constraints/clocks_func.sdc constraints/mode_func.sdc constraints/environment.sdc \
           constraints/noc.sdc constraints/ace.sdc constraints/csr.sdc constraints/resets.sdc \
           constraints/scan_func.sdc
SDC_SHIFT = constraints/clocks_shift.sdc constraints/mode_shift.sdc constraints/environment.sdc \
            constraints/noc.sdc constraints/ace.sdc constraints/csr.sdc constraints/resets.sdc \
            constraints/scan_shift.sdc

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it comes from the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       VERILOG_FILES="$(FLOW_VERILOG)" $(FLOW_ARGS)

FLOW_TIME = mkdir -p $(FLOW_WORK) && /usr/bin/time -f "$(FLOW_RUN) $@ %e s" -a -o $(FLOW_WORK)/times.txt

.PHONY: flow-synth flow-floorplan flow-place flow-place-repair flow-gp flow-clean-from flow-check \
        flow-cts flow-grt flow-route flow-eco flow-eco-apply flow-eco-rerouted flow-eco-repair flow-eco-route flow-eco-fixed flow-eco-fix flow-final flow-after-place flow-route-probe \
        flow-check-bad flow-ci flow-ci-check flow-early flow-image flow-report flow-drc-map

# Reuse a synthesis of the same RTL and synthesis settings (a fresh checkout has new file dates,
# which would make ORFS synthesize again): mark the kept results as newer than their sources
FLOW_SYNTH_KEY = $(shell { cat $(FLOW_VERILOG) flow/synth.tcl constraints/clocks_func.sdc; \
                   sed -n '/^\# Libraries/,/^$$/p; /^\# Synthesis/,/^$$/p' flow/config.mk; } | sha1sum | cut -c1-16)
FLOW_SYNTH_FILES = clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc

flow-synth:
	if [ -f $(FLOW_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(FLOW_RESULTS)/synth_key.txt 2>/dev/null)" = "$(FLOW_SYNTH_KEY)" ]; then \
	  echo "Synthesis $(FLOW_SYNTH_KEY) is current"; \
	  cd $(FLOW_RESULTS) && for file in $(FLOW_SYNTH_FILES); do touch $$file; sleep 1; done; \
	fi
	$(FLOW_TIME) $(ORFS) synth
	echo $(FLOW_SYNTH_KEY) > $(FLOW_RESULTS)/synth_key.txt

# Every stage after synthesis keeps the key of its inputs in build/flow/RUN/keys and is not run
# again while its result exists and the key matches: a new checkout, or a later session with the
# same build folder, then resumes after the last stage that ended. Synthesis has its narrower key
# above. Running a stage clears the keys of the stages after it.
FLOW_STAGES = floorplan place cts grt route eco final
FLOW_KEYS = $(FLOW_WORK)/keys
FLOW_INPUT_KEY = $(shell { cat $(FLOW_VERILOG) $(sort $(wildcard constraints/*.sdc)) flow/config.mk flow/flow.mk \
                   $(filter-out flow/views_%,$(sort $(wildcard flow/*.tcl))); \
                   echo "$(FLOW_CORES) $(FLOW_DONT_USE) $(FLOW_ARGS)"; } | sha1sum | cut -c1-16)
FLOW_STAGE_NUMBER_floorplan = 1
FLOW_STAGE_NUMBER_place = 2
FLOW_STAGE_NUMBER_cts = 3
FLOW_STAGE_NUMBER_grt = 4
FLOW_STAGE_NUMBER_route = 5
FLOW_STAGE_NUMBER_eco = 6
FLOW_STAGE_NUMBER_final = 7
flow_stage = if [ -f $(FLOW_RESULTS)/$(2) ] && [ "$$(cat $(FLOW_KEYS)/$(1) 2>/dev/null)" = "$(FLOW_INPUT_KEY)" ]; then \
               echo "Stage $(1) is current (inputs $(FLOW_INPUT_KEY)), not run again"; \
             else \
               mkdir -p $(FLOW_KEYS) && \
               rm -f $(addprefix $(FLOW_KEYS)/,$(wordlist $(FLOW_STAGE_NUMBER_$(1)),99,$(FLOW_STAGES))) && \
               $(3) && echo $(FLOW_INPUT_KEY) > $(FLOW_KEYS)/$(1); \
             fi

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,2_floorplan.odb,$(FLOW_TIME) $(ORFS) do-floorplan)

# Global placement with scan stitched and legalized, the stage that CI reaches
flow-gp: flow-floorplan
	$(FLOW_TIME) $(ORFS) 3_5_place_dp

flow-place: flow-floorplan
	$(call flow_stage,place,3_place.odb,$(FLOW_TIME) $(ORFS) do-place)

# Setup and hold repair on the placed design, the stock step after detailed placement
flow-place-repair: flow-place
	$(FLOW_TIME) $(ORFS) place_repair_timing

# Clock tree, global route, detailed route and the final stage, each from the saved database of
# the stage before it, so that a changed stage is run again without the ones ahead of it
flow-cts:
	$(call flow_stage,cts,4_cts.odb,$(FLOW_TIME) $(ORFS) do-cts)

# Global routing by the project's stage script (flow/global_route_stage.tcl), which lets an
# overflow remainder through to the detailed router
flow-grt:
	$(call flow_stage,grt,5_1_grt.odb,$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route_stage.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt && grep -q "^Global routing: done" $(FLOW_LOGS)/5_1_grt.log || \
	  { echo "FAIL: global routing did not finish (see $(FLOW_LOGS)/5_1_grt.log)"; exit 1; })

flow-route:
	$(call flow_stage,route,5_3_fillcell.odb,$(FLOW_TIME) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on the routed database: setup repair by threshold voltage swaps alone, which change
# no wire. flow/eco_vt.tcl reads 5_3_fillcell.odb and writes the swaps (5_4_eco_swaps.txt);
# flow/eco_apply.tcl applies them to 5_3_fillcell.odb and writes 5_route.odb. ORFS's run target
# pipes through tee, so each log is checked for its last step.
flow-eco:
	$(call flow_stage,eco,5_4_eco_swaps.txt,$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco && grep -q "^ECO: swaps written" $(FLOW_LOGS)/5_4_eco.log && \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-eco-apply || \
	  { echo "FAIL: the ECO stage did not finish (see $(FLOW_LOGS)/5_4_eco.log and 5_4_eco_apply.log)"; exit 1; })

flow-eco-apply:
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	grep -q "^ECO: done" $(FLOW_LOGS)/5_4_eco_apply.log || \
	  { echo "FAIL: the ECO stage did not finish, see $(FLOW_LOGS)/5_4_eco_apply.log"; exit 1; }

# The ECOs that add or resize cells, in two processes so that the detailed router does not share
# memory with the extraction and timing data; neither is yet part of the flow.
# - flow-eco-rerouted: flow/eco_repair.tcl reads 5_3_fillcell.odb and repairs with the resizer,
#   which times by global routing's estimate; its setup repair on the whole block has not been run
#   to its end (on run r13 it was stopped after 55 minutes and 716 moves).
# - flow-eco-fixed: flow/eco_fix.tcl reads 5_4_eco_swapped.odb (the threshold voltage swaps'
#   result) and buffers on the extracted timing; on trial run r18f the routing of its 502 nets
#   was stopped in round 0 (runs/r18f.rst).
# Each writes 5_4_eco_repaired.odb; flow/eco_route.tcl then routes only the changed nets, holding
# the others as special nets, and writes 5_route.odb.
ECO_EDIT_flow-eco-rerouted = repair
ECO_EDIT_flow-eco-fixed = fix
flow-eco-rerouted flow-eco-fixed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-eco-$(ECO_EDIT_$@)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-eco-route

flow-eco-repair flow-eco-fix: flow-eco-%:
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_$*.tcl RUN_LOG_NAME_STEM=5_4_eco_$*
	grep -q "^ECO: repaired database written" $(FLOW_LOGS)/5_4_eco_$*.log || \
	  { echo "FAIL: the ECO edits ($*) did not finish, see $(FLOW_LOGS)/5_4_eco_$*.log"; exit 1; }

flow-eco-route:
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	grep -q "^ECO: routed timing after repair" $(FLOW_LOGS)/5_4_eco_route.log || \
	  { echo "FAIL: the ECO routing did not finish, see $(FLOW_LOGS)/5_4_eco_route.log"; exit 1; }

flow-final:
	$(call flow_stage,final,6_final.gds,$(FLOW_TIME) $(ORFS) do-finish do-gds)

# Every stage after placement, in order
flow-after-place:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-grt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-final

# Global routing probe of the placed design, to judge a placement by its overflow
flow-route-probe:
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/route_probe.tcl RUN_LOG_NAME_STEM=3_route_probe
	grep -q "^Route probe: done" $(FLOW_LOGS)/3_route_probe.log || \
	  { echo "FAIL: the route probe did not finish, see $(FLOW_LOGS)/3_route_probe.log"; exit 1; }

# Restart from a stage whose scripts changed: make flow-clean-from FLOW_FROM=floorplan (or synth,
# constraints, place, resize)
FLOW_FROM ?= place
FLOW_LATER_floorplan = clean_floorplan clean_place clean_cts
FLOW_LATER_place = clean_place clean_cts
FLOW_LATER_resize = clean_resize clean_cts
FLOW_LATER_synth = clean_synth clean_floorplan clean_place clean_cts
FLOW_LATER_constraints = clean_floorplan clean_place clean_cts
FLOW_LATER_constraints_files = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
flow-clean-from:
	rm -f $(FLOW_LATER_$(FLOW_FROM)_files)
	$(ORFS) $(FLOW_LATER_$(FLOW_FROM))

# Floorplan and scan targets on the placed design
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
flow-check:
	FLOW_ODB=$(FLOW_CHECK_ODB) FLOW_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/check_floorplan.tcl

# The same check on a damaged copy must fail, and say why
flow-check-bad:
	$(FLOW_TIME) -q env FLOW_ODB=$(FLOW_CHECK_ODB) FLOW_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  FLOW_CONFIG=$(CURDIR)/flow/config.mk FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_floorplan.tcl \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/check_floorplan.tcl > $(FLOW_WORK)/check_bad.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|ok|CHECK)" $(FLOW_WORK)/check_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^CHECK FAILED" $(FLOW_WORK)/check_bad.log; then \
	    echo "FAIL: the check did not refuse the damaged floorplan"; exit 1; fi; \
	  echo "PASS: the check refused the damaged floorplan"

# CI: the flow through global placement, scan stitching and legalization, then constraints in
# both modes, macros, supplies and the floorplan targets. CI runs in its own folder and places
# for wire length only, without the floorplan's timing repair, which took floorplan and
# placement from 41 to 16 minutes at 180,000 cells; the checks don't judge timing or routing, so
# the routability loop is left out too. Nor do they judge wire length, so CI legalizes without the
# detailed placer's wire length improvement, which took 95 of the 150 s of that stage.
FLOW_CI_RUN = ci
FLOW_CI_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SETUP_SLACK_MARGIN=-10000 ENABLE_DPO=0
FLOW_CI_RESULTS = $(CURDIR)/build/flow/$(FLOW_CI_RUN)/results/asap7/bernau_ioc/base
FLOW_CI_ODB = $(FLOW_CI_RESULTS)/3_5_place_dp.odb

# CI keeps to 8 threads: the stages share the machine with the function checks (TEST_JOBS), and
# the three checks of the placed design run side by side, early sign-off on FLOW_CI_EARLY_JOBS
# cores and the other two on one thread each. Early sign-off takes longest (two single-threaded
# audits of about four minutes), so the other two finish within it. Each check's output is
# printed as it ends, and all three run even when one fails.
FLOW_CI_CORES = 4
FLOW_CI_EARLY_JOBS = 6

flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-gp FLOW_RUN=$(FLOW_CI_RUN) FLOW_ARGS="$(FLOW_CI_ARGS)" \
	  FLOW_CORES=$(FLOW_CI_CORES)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 3 -k --output-sync=target \
	  flow-ci-check flow-ci-early flow-check-bad \
	  FLOW_RUN=$(FLOW_CI_RUN) FLOW_CHECK_ODB=$(FLOW_CI_ODB) FLOW_CORES=1

flow-ci-check:
	$(FLOW_TIME) env FLOW_ODB=$(FLOW_CI_ODB) FLOW_MODE=shift FLOW_SDC="$(SDC_SHIFT)" \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/check_ci.tcl
	$(FLOW_TIME) env FLOW_ODB=$(FLOW_CI_ODB) FLOW_MODE=func FLOW_SDC="$(SDC_FUNC)" \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/check_ci.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-check FLOW_CHECK_ODB=$(FLOW_CI_ODB) \
	  FLOW_RESULTS=$(FLOW_CI_RESULTS)

# Early sign-off of constraints and taps on the placed design
flow-early:
	@test -f signoff/bernau_ioc.toml || { echo "FAIL: signoff/bernau_ioc.toml is missing"; exit 1; }
	$(FLOW_TIME) signoff run signoff/bernau_ioc.toml --early $(FLOW_RESULTS)/3_place.odb

# Detailed router's violations by type, layer and 40 um tile (scripts/drc_map.py)
flow-drc-map:
	python3 scripts/drc_map.py $(FLOW_REPORTS)/5_route_drc.rpt

# Picture of the placed layout, or of another stage: make flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_NAME=final
FLOW_IMAGE_STAGE ?= 3_place
FLOW_IMAGE_NAME ?= placed
flow-image:
	FLOW_ODB=$(FLOW_RESULTS)/$(FLOW_IMAGE_STAGE).odb FLOW_IMAGE=$(FLOW_WORK)/$(FLOW_IMAGE_NAME).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui scripts/layout_image.tcl

# Figures of the placed run: cells, area, Vt mix, setup at SS and hold at FF
FLOW_REPORT_ODB ?= $(FLOW_RESULTS)/3_place.odb
flow-report:
	FLOW_ODB=$(FLOW_REPORT_ODB) FLOW_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/placed_report.tcl | tee $(FLOW_WORK)/$(notdir $(basename $(FLOW_REPORT_ODB)))_report.txt
