# Placed edits of the ECO stages that add or resize cells on the routed database
# (flow/eco_repair.tcl, flow/eco_fix.tcl): what each cell and net was before the edits, the
# legalization of the new and changed cells alone, and the nets that flow/eco_route.tcl must
# route again.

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

# Record every placed cell (state and master) and the terminals of every routed net
proc eco_record {} {
  global eco_before eco_masters eco_terminals
  set block [ord::get_db_block]
  set eco_before [dict create]
  set eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set eco_before [$inst getName] [cell_state $inst]
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set eco_terminals [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set eco_terminals [$net getName] [net_terminals $net]
  }
}

# Lock the cells that kept their outline and place, so that the legalizer moves only new and
# resized cells. On run r12 the legalizer moved about 5,400 cells that the repair had not
# touched, and the nets of each went to the router again.
proc eco_legalize {} {
  global eco_before
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_before $name]
        && [dict get $eco_before $name] eq [cell_state $inst]} {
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
}

# Take the wires off the nets of each new, resized or moved cell, and off each net whose
# terminals changed, so that the router draws them again; returns those nets as a dict by name
# and writes the count of changed cells for flow/eco_route.tcl
proc eco_unroute_changed {} {
  global eco_before eco_terminals
  set block [ord::get_db_block]
  set changed_cells 0
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [cell_state $inst]} {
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
    if {[$net getWire] ne "NULL" && [dict exists $eco_terminals $name]
        && [dict get $eco_terminals $name] ne [net_terminals $net]} {
      dict set changed_nets $name $net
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
  return $changed_nets
}
