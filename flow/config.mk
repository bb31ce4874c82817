# BERNAU-IOC flow settings for ORFS

BERNAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM    = asap7
export DESIGN_NAME = bernau_ioc
export DESIGN_NICKNAME = bernau_ioc
export VERILOG_FILES ?= $(sort $(wildcard $(BERNAU_ROOT)/rtl/*.v))
export SDC_FILE = $(BERNAU_ROOT)/constraints/clocks_func.sdc
export POST_SYNTH_TCL = $(BERNAU_ROOT)/flow/constraints.tcl
export BERNAU_SDC = $(addprefix $(BERNAU_ROOT)/constraints/,environment.sdc noc.sdc ace.sdc csr.sdc \
                      resets.sdc scan_func.sdc)

# Macros: 16 data RAMs and 8 tag register files
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib \
             $(MACRO_LIB_DIR)/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries: LVT base, SLVT for repair only
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(BERNAU_ROOT)/flow/synth.tcl
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE_VT = *_ASAP7_75t_SL
# Map modules above the platform's 1,000 gate equivalents on their own, keeping their names
export SYNTH_HIERARCHICAL = 1

# Floorplan: outline, pins and macros come from the project's scripts
export PRE_FLOORPLAN_TCL = $(BERNAU_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(BERNAU_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(BERNAU_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BERNAU_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BERNAU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(BERNAU_ROOT)/flow/pdn_post.tcl
export BERNAU_UTILIZATION = 47

# Placement: the block is wire-bound and its cells fill 40% of the area beside the macros
# (run r13), so the placer leaves the west and east ends of the band under the macro row empty at
# a target density of 0.50 (149 of 669 free 10.8 um bins without cells). Run r14 spread the cells
# into them at 0.44 (97 empty bins): global routing stayed as congested (30 congested gcells after
# ten rounds, against 29), and setup after the tree grew from 361 failing endpoints and -5.9 ns to
# 2,638 and -73.5 ns in the same analysis, so the ends are left empty.
export PLACE_DENSITY = 0.50
# Place for timing and routability. Run r6, placed for timing only, overflowed over the macro row
# at global routing, and its route probe stopped on GRT-0229; run r7, placed with the routability
# loop (30 minutes of global placement, cells inflated by 12%), probed at 315 overflows.
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(BERNAU_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(BERNAU_ROOT)/flow/supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(BERNAU_ROOT)/flow/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(BERNAU_ROOT)/flow/supplies.tcl
export BERNAU_SCAN_CHAINS = 16

# Skip the stock metrics reports, which take minutes a stage at this size; scripts/placed_report.tcl
# gives the placed figures
export SKIP_REPORT_METRICS = 1

# Routing layers: signals M1 to M7, grid on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# ORFS sources this at the floorplan only, and the database keeps the settings; it is sourced
# again before global routing, so that a change reaches a run that is past its floorplan
export FASTROUTE_TCL = $(BERNAU_ROOT)/flow/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BERNAU_ROOT)/flow/global_route.tcl
# Stop the overflow rounds after 15: each takes about 3.5 minutes at this size, and a design
# that still overflows then needs a placement change, not more rounds. Run r7 settled at about
# 60 overflowed gcells after 40 rounds; the detailed router is let to take up such a remainder,
# and any violation it leaves is reported in its DRC report and by sign-off.
# Resistance-aware layer assignment puts critical nets on the upper layers: on run r9's global
# routing, buffers driving long wires on M2 and M3 took 250 to 380 ps a stage
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -resistance_aware -verbose
# Repair timing on the routed database (flow/eco_repair.tcl, with extracted parasitics) rather than on
# global routing's estimate: at 200,000 cells each repair pass takes the better part of an hour
export SKIP_INCREMENTAL_REPAIR = 1
# Slew and capacitance repair at global routing (flow/global_route_stage.tcl) aims 35% and 20%
# below the limits: sign-off's slews on the extracted wires exceed the estimate's. On run r12 as
# many pins were over 0.32 ns extracted (1,776 at SS) as on the estimate over 0.28 ns (1,495); on
# run r18e, repaired at 25%, the 297 pins over the limit extracted read 0.90 to 1.83 times the
# estimate, and 10 of them were under 208 ps (35%) on it
export BERNAU_GRT_SLEW_MARGIN = 35
export BERNAU_GRT_CAP_MARGIN = 20

# Detailed routing: rounds 0 to 15 (the router counts from round 0 and stops early at no
# violation). Two rounds were not enough: run r12 ended its round 1 with 50,598 violations (its
# report lists 33,526, 10,197 of them signal wires against supply shapes on M6), sign-off
# counted 3,165 M6 spacing errors and 1,747 LVS shorts on that routing. On run r12 round 0 took
# 37 minutes on 14 threads and up to 48 GB of memory, round 1 50 minutes; later rounds route only
# around the violations left.
export DETAILED_ROUTE_END_ITERATION = 15
# The ECO stage holds every net it did not change as a special net, so its router sees them as
# fixed shapes and routes only the changed nets (flow/eco_route.tcl). A router started on a
# routed database otherwise rips up and redraws every net in its round 0, which on run r12
# counted 2.5 million violations 20% into that round. Held so on run r13, 42 changed nets routed
# in 7.6 minutes at 15.5 GB, with 51 violations after round 0 and 5 after round 7, where the
# router stopped by itself.
export BERNAU_ECO_ROUTE_ITERATIONS = 10
# Violations that the router leaves where a held net cannot yield are routed again with the nets
# named in them taken off, up to three passes in all (flow/eco_route.tcl). Each pass writes its
# database; memory grows from pass to pass (run r18f's third pass, in the same process, was stopped
# by the kernel at 45.9 GB), and BERNAU_ECO_ROUTE_RESUME=N starts a new process after pass N.
export BERNAU_ECO_ROUTE_PASSES = 3
# Buffering ECO on the extracted timing (flow/eco_fix.tcl, not yet part of the flow): the repeater
# put halfway along each net over the slew limit, and the delay cell put ahead of each pin with
# under 5 ps of hold slack at FF, one per 8 ps missing (the delay assumed of a BUFx2 stage at FF,
# not yet measured on the extracted wires)
export BERNAU_ECO_REPEATER_CELL = BUFx4f_ASAP7_75t_L
export BERNAU_ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
export BERNAU_ECO_HOLD_MARGIN_PS = 5
export BERNAU_ECO_HOLD_STEP_PS = 8

# Clock tree: the macros join the register tree, and the constraints are read again after the
# tree so that port budgets count from its mean arrival; the hook then repairs both corners
export PRE_CTS_TCL = $(BERNAU_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(BERNAU_ROOT)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BERNAU_CLOCK_SDC = $(BERNAU_ROOT)/constraints/clocks_func.sdc
export HOLD_SLACK_MARGIN = 10
# Split clock gates into copies of about 64 registers each, grouped by placement
# (flow/clock_tree.tcl)
export BERNAU_CLOCK_GATE_SINKS = 64
# Scan inputs get delay cells at the port up to 20 ps of hold slack at FF (flow/clock_tree_repair.tcl)
export BERNAU_SCAN_IN_HOLD_MARGIN = 20
export BERNAU_SCAN_IN_DELAY_CELL = BUFx2_ASAP7_75t_L
# Repair the worst 5% of violating endpoints and skip the last-gasp pass: at 200,000 cells each
# repair move costs seconds, and run f1 spent over 45 minutes after the tree on 10% with it
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP = 1

# Final report: M8 and M9 carry the grid, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(BERNAU_ROOT)/flow/final_report.tcl
