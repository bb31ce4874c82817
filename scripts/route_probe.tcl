# Global routing probe of a placed design

# Route the placed design globally with the flow's layer settings and report the overflow,
# without the clock tree or repair, to judge a placement before the later stages
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Leave out the clock nets, which have no tree yet and reach thousands of registers each
global_route -congestion_iterations 5 -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(REPORTS_DIR)/route_probe_congestion.rpt
puts "Route probe: done"
