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

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "Global routing: done"
