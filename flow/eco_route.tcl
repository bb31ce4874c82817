# Timing ECO on the routed database, second process: detailed routing of the nets that
# flow/eco_repair.tcl changed, fill, and the routed timing after repair, written as 5_route.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_report.tcl]
set fp [open $::env(RESULTS_DIR)/5_4_eco_changed.txt]
set changed_cells [string trim [read $fp]]
close $fp

# Route the changed nets, then fill the rows again. With nothing changed the detailed router is
# not started, since it takes its first passes over the whole block however small the change.
# On a routed block the router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch. The wires of that pin's net are then taken off as well and the
# router is started again, up to three times; any other error stops the stage.
proc route_changed_nets {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter $::env(BERNAU_ECO_ROUTE_ITERATIONS) -verbose 1
    } message]} {
      return
    }
    set freed 0
    foreach {match inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^\s/()]+)} $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr freed
    }
    if {$freed == 0} {
      error "ECO: detailed routing stopped: $message"
    }
    puts "ECO: detailed routing stopped on a pin without access (attempt $attempt), $freed more nets to route again"
  }
  error "ECO: detailed routing stopped three times on pins without access"
}
# The database keeps global routing's guides for every net. The router draws each net that has
# guides again from its track assignment, on top of wires that are still there: on run r12 it
# assigned tracks to all nets and counted 2,502,903 violations 20% into its first round. Only the
# nets whose wires the repair took off keep their guides.
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $net clearGuides
  incr kept_nets
}
puts "ECO: guides taken off $kept_nets routed nets"
if {$changed_cells} {
  route_changed_nets
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the routed timing after repair
report_routed after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
