# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires, annotate both corners and report; the kit has one set of rules
define_process_corner -ext_model_index 0 X
proc report_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "ECO: routed timing $name repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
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

# Route the changed nets, then fill the rows again. With nothing changed the detailed router is
# not started, since it takes its first passes over the whole block however small the change.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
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
