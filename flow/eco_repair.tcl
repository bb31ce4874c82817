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

# Give each master its outline and pin shapes. LVT and SLVT cells of one function and drive
# share them, so a threshold voltage swap keeps every wire valid.
proc master_footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
          lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set footprints($name) [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  }
  return $footprints($name)
}

proc cell_state {inst} {
  return [list [master_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_terminals {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# Record every placed cell and the terminals of every routed net
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set terminals [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  dict set terminals [$net getName] [net_terminals $net]
}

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

# Lock the cells that kept their outline and place, so that the legalizer moves only new and
# resized cells. On run r12 the legalizer moved about 5,400 cells that the repair had not
# touched, and the nets of each went to the router again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Legalize again with every cell free if the locked cells leave no room
if {[catch {detailed_placement} message]} {
  puts "ECO: legalization with locked cells failed ($message), all cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells locked during legalization"

# Collect the nets of each new, resized or moved cell, and each net whose terminals changed
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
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
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" && [dict exists $terminals $name]
      && [dict get $terminals $name] ne [net_terminals $net]} {
    dict set changed_nets $name $net
  }
}

# Take the wires off the changed nets, so that the router draws them again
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
