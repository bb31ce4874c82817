# Timing ECO on the routed database, first process: extraction, repair and incremental global
# routing, written as 5_4_eco_repaired.odb. The detailed router runs in a process of its own
# (flow/eco_route.tcl): on run r12 the router beside this process's extraction and timing data
# (36.8 GB resident) was stopped by the kernel's out-of-memory killer 10% into its round 0.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_report.tcl]
report_routed before

# Record every placed cell, so that the nets of changed cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup, then hold, by sizing and buffering only. Buffer removal and pin swaps would
# change nets of cells that stay in place, which the wire cleanup below does not see.
remove_fillers
global_route -start_incremental
# Slew and capacitance first: on run r9's global routing estimate, buffers driving long routed
# wires on M2 and M3 took 250 to 380 ps a stage, with slews up to 600 ps
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
detailed_placement

# Take the wires off every net of a new, resized or moved cell, so that the router draws them again
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed_cells cells new or changed, [dict size $changed_nets] nets to route again"
set fp [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
puts $fp $changed_cells
close $fp

# Global routing for the changed nets; the guides are saved with the database
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "ECO: repaired database written"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
