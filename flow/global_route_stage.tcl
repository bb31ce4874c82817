# Global routing stage

# The stock stage ends with an incremental global route that refuses any overflow (GRT-0116),
# whatever -allow_congestion the main call had; run r9 stopped there with 92 overflows left
# after 15 rounds. This stage routes once with the flow's arguments and hands the remainder to
# the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Route, with the built tree's clock arrivals for the resistance-aware layer assignment
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair slew, capacitance and hold on the routed estimate, with margins, and route the changed
# nets again. Sign-off reads higher slews on the extracted wires than this estimate: on run r12 it
# counted 1,776 pins over the 0.32 ns limit at SS, where the estimate at global routing counts
# 553 over 320 ps, 1,495 over 280 ps and 4,139 over 240 ps. On run r13's global routing a repair
# without margin took 243 s (211 buffers on 159 nets) and left no pin over the limit.
estimate_parasitics -global_routing
puts "Global routing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before repair"
repair_design -slew_margin $::env(BERNAU_GRT_SLEW_MARGIN) -cap_margin $::env(BERNAU_GRT_CAP_MARGIN) -verbose
# Hold repair on the routed estimate, to the clock tree repair's margin. After the tree the resizer
# stops with hold misses left (RSZ-0064), and the routed estimate moves some endpoints under the
# margin; the misses that sign-off reads on the extracted wires are left to the ECO stage. With
# a wider margin here than after the tree, run r16 met 30,660 endpoints between the two margins
# and repaired them one at a time, about 30 a minute; run r13 at 10 ps repaired 1,454 endpoints
# with 1,109 buffers in 266 s.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
detailed_placement

# Route the whole block again. The repairs run outside the router's incremental mode, because
# there its maze router stopped run r14 in the middle of the slew repair (GRT-0183, heap
# underflow on an ordinary two-sink net), so the changed nets have no route until this pass.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair slew and capacitance once more on the second pass's routes, and route a third time if that
# added cells. The second pass moves routes, and its estimate on run r18 still had 79 slew
# violations over the limit itself; 76 of them were among the 297 pins that sign-off read over the
# limit on the extracted wires. Extraction read those 297 pins 0.90 to 1.83 times the estimate
# (median 1.28); 58 of them were under 240 ps on the estimate and 10 under 208 ps, hence the
# margin of 35% (runs/r18.rst).
estimate_parasitics -global_routing
puts "Global routing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after the second pass"
set cells [llength [[ord::get_db_block] getInsts]]
repair_design -slew_margin $::env(BERNAU_GRT_SLEW_MARGIN) -cap_margin $::env(BERNAU_GRT_CAP_MARGIN) -verbose
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
puts "Global routing: $added cells added by the second repair"
if {$added} {
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair2.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Report timing on the routed estimate
estimate_parasitics -global_routing
puts "Global routing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "Global routing: done"
