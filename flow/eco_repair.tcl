# Timing ECO on the routed database, repair

# The detailed router runs in a process of its own (flow/eco_route.tcl): on run r12 the router
# beside this process's extraction and timing data (36.8 GB resident) was stopped by the
# kernel's out-of-memory killer 10% into its round 0.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_report.tcl]
report_routed before

source [file join [file dirname [info script]] eco_edit.tcl]
eco_record
set masters $eco_masters

# Repair setup, then hold, by sizing and buffering only. Buffer removal and pin swaps would
# change nets of cells that stay in place.
remove_fillers
global_route -start_incremental
# Slew and capacitance first: on run r9's global routing estimate, buffers driving long routed
# wires on M2 and M3 took 250 to 380 ps a stage, with slews up to 600 ps
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose

eco_legalize
set changed_nets [eco_unroute_changed]

# Set aside the wires of the nets on swapped cells (same outline and pins, new master) while
# global routing ends: it takes the wires off every net that the resizer touched, 3,461 nets
# on run r12e, and these nets need no new wires
set set_aside [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $changed_nets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    $wire detach
    dict set set_aside [$net getName] [list $net $wire]
  }
}

# Global routing for the changed nets; the guides are saved with the database
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
dict for {name entry} $set_aside {
  lassign $entry net wire
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}
puts "ECO: wires of [dict size $set_aside] nets on swapped cells kept"
puts "ECO: repaired database written"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
