# Abstract, netlists and pin order

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# Stop on a view that is missing or empty
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "Views: $path was not written"
  }
  puts [format "Views: wrote %s (%.1f MB)" $path [expr {[file size $path] / 1e6}]]
}

# Load the database, with the slow libraries to tell logic cells from physical-only ones
puts "Views: layout views from $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
source $::env(SCRIPTS_DIR)/util.tcl
set block [ord::get_db_block]
file mkdir $views

# Write the abstract with every layer that the block uses blocked over the whole outline
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
check_written $lef

# Check that the abstract has every signal pin of the block
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}
set file [open $lef]
set lef_pins [regexp -all -line {^\s*PIN\s} [read $file]]
close $file
puts "Views: $lef_pins pins in the abstract, [llength $signal_pins] signal ports in the block"
if {$lef_pins < [llength $signal_pins]} {
  error "Views: the abstract lacks signal pins"
}

# Write the gate netlist without fill, taps and other cells that have no logic
set physical_only [find_physical_only_masters]
puts "Views: leaving out [llength $physical_only] physical-only masters"
set netlist $views/$design.v
write_verilog -remove_cells $physical_only $netlist
check_written $netlist

# Write the same netlist with supply pins, for power-aware simulation
set power_netlist $views/${design}_power.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $power_netlist
check_written $power_netlist

# Check that the scan chains are stitched: each scan_out is driven by logic, not a tie cell
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set scan_outs 0
foreach bterm $signal_pins {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  incr scan_outs
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr stitched
    }
  }
}
puts "Views: $scan_flops scan flops, $stitched of $scan_outs scan outputs driven by a chain"
if {$scan_flops == 0 || $stitched != $scan_outs} {
  error "Views: the netlist is not scan-inserted"
}

# Return the scan input pin that a net reaches through buffers and inverters, or the scan_out port
proc next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Trace each chain from scan_in to scan_out and write its length and clock
set scan_csv $views/${design}_scan.csv
set file [open $scan_csv w]
puts $file "chain,scan_in,scan_out,flops,first_flop,last_flop"
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [next_in_chain $net]
    if {$next eq ""} {
      error "Views: chain $chain breaks after [llength $flops] flops"
    }
    if {[string match scan_out* [$next getName]]} {
      break
    }
    set inst [$next getInst]
    lappend flops [$inst getName]
    if {[llength $flops] > $scan_flops} {
      error "Views: chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  set out [$next getName]
  if {$out ne "scan_out\[$chain\]"} {
    error "Views: chain $chain ends at $out"
  }
  puts $file [format "%d,scan_in\[%d\],%s,%d,%s,%s" $chain $chain $out [llength $flops] \
    [string map {\\ {}} [lindex $flops 0]] [string map {\\ {}} [lindex $flops end]]]
  puts "Views: chain $chain, [llength $flops] flops, scan_in\[$chain\] to $out"
  incr chained [llength $flops]
}
close $file
check_written $scan_csv
puts "Views: $chained of $scan_flops scan flops in $chain chains"
if {$chained != $scan_flops} {
  error "Views: [expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Find each signal pin's edge, layer and centre
set die [$block getDieArea]
set micron [$block getDefUnits]
set pins {}
foreach bterm $signal_pins {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "Views: [$bterm getName] has no pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } else {
    error "Views: [$bterm getName] is not on the outline"
  }
  lappend pins [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

# Write the pin order, ranked from the west end on the south and north edges and from the south
# end on the others
set csv $views/${design}_pins.csv
set file [open $csv w]
puts $file "pin,direction,edge,layer,x_um,y_um,rank"
set ranks {}
set layers {}
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
  lassign $pin edge position name direction layer x y
  dict incr ranks $edge
  dict incr layers "$edge edge on $layer"
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y [dict get $ranks $edge]]
}
close $file
check_written $csv
dict for {place count} $layers {
  puts "Views: $count pins on the $place"
}
puts "Views: done"
