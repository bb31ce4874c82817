# Data macro pin edges kept clear of grid stacks

# The macro grid stacks vias from each M4 supply pin of a data macro up to every M9 strap that
# crosses it. Where a strap crosses within a couple of tracks of the macro's pin edge, the stack's
# pads on M5 to M8 sit among the 256 data wires that leave the edge and climb to M5 and M6. Run
# r13 ended detailed routing with 22 violations, 21 of them M5 and M6 signals against such stacks
# 0.1 to 1.2 um inside the pin edges of bank 2's inner data macros. Take out the stacks within
# 1.6 um of each data macro's pin edge; every data macro keeps at least three stacks per net on
# each supply pin row.
set block [ord::get_db_block]
set inside [ord::microns_to_dbu 1.6]
set outside [ord::microns_to_dbu 0.3]
set largest [ord::microns_to_dbu 1.0]

# Return the x of the macro edge that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        return [list [$box xMin] 1]
      }
      return [list [$box xMax] -1]
    }
  }
  utl::error FLW 941 "Macro [$inst getName] has no signal pin"
}

# Collect the clear zone of each data macro
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  lassign [pin_edge $inst] edge direction
  set box [$inst getBBox]
  if {$direction > 0} {
    lappend zones [list [expr {$edge - $outside}] [expr {$edge + $inside}] [$box yMin] [$box yMax]]
  } else {
    lappend zones [list [expr {$edge - $inside}] [expr {$edge + $outside}] [$box yMin] [$box yMax]]
  }
}

# Remove the stack vias and pads between M4 and M9 whose centre lies in a zone
set kept_layers {M4 M9}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
      } else {
        if {[[$box getTechLayer] getName] in $kept_layers || [$box getDX] > $largest || [$box getDY] > $largest} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach zone $zones {
        lassign $zone x_min x_max y_min y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          lappend doomed $box
          break
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Grid: $removed stack vias and pads taken out within 1.6 um of [llength $zones] data macro pin edges"
if {[llength $zones] != 16} {
  utl::error FLW 942 "Expected 16 data macros, found [llength $zones]"
}
