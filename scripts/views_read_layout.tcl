# Layout views read back

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set faults 0

# Count a fault and go on, so that one run lists them all
proc fault {message} {
  puts "Read back: FAULT $message"
  incr ::faults
}

# Read the kit's technology, cells and macros
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Link the netlist first, while no master has the block's name
set netlist $views/$design.v
puts "Read back: netlist $netlist ([format %.1f [expr {[file size $netlist] / 1e6}]] MB)"
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set counts [dict create scan 0 other_flops 0 macros 0 clock_gates 0 cells 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts cells
  if {[string match SDF* $master]} {
    dict incr counts scan
  } elseif {[string match DFF* $master]} {
    dict incr counts other_flops
  } elseif {[string match fake* $master]} {
    dict incr counts macros
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
set netlist_ports [dict create]
foreach bterm [$block getBTerms] {
  dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts [format "Read back: netlist links as %s, %d ports, %d cells, %d scan flops, %d flops without scan, %d macros, %d clock gates" \
  $design [dict size $netlist_ports] [dict get $counts cells] [dict get $counts scan] \
  [dict get $counts other_flops] [dict get $counts macros] [dict get $counts clock_gates]]
if {[dict get $counts scan] == 0 || [dict get $counts other_flops] != 0} {
  fault "the netlist is not fully scan-inserted"
}

# Read the abstract as a library of its own
set lef $views/$design.lef
puts "Read back: abstract $lef ([format %.1f [expr {[file size $lef] / 1e6}]] MB)"
set library [odb::read_lef [ord::get_db] $lef]
if {$library eq "NULL"} {
  fault "$lef does not read"
  exit 1
}
set master [$library findMaster $design]
if {$master eq "NULL"} {
  fault "$lef has no macro $design"
  exit 1
}
set micron [$library getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "Read back: macro %s, class %s, %.3f x %.3f um" $design [$master getType] \
  [expr {double($width) / $micron}] [expr {double($height) / $micron}]]

# Sort the pins by use, edge and layer
set places [dict create]
set lef_ports [dict create]
set south {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [string tolower [$mterm getSigType]]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fault "pin $name has no shape"
    continue
  }
  if {$use in {power ground}} {
    foreach box $boxes {
      dict incr places "$use pin shapes on [[$box getTechLayer] getName]"
    }
    dict incr places "$use pins"
    continue
  }
  dict set lef_ports $name [string tolower [$mterm getIoType]]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == 0} {
    set edge south
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name $layer]
  } elseif {[$box yMax] == $height} {
    set edge north
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } else {
    set edge inside
  }
  dict incr places "signal pins on the $edge edge on $layer"
}
dict for {place count} $places {
  puts "Read back: $count $place"
}

# Check that the abstract and the netlist have the same signal ports
foreach name [dict keys $netlist_ports] {
  if {![dict exists $lef_ports $name]} {
    fault "netlist port $name is not in the abstract"
  } elseif {[dict get $lef_ports $name] ne [dict get $netlist_ports $name]} {
    fault "$name is [dict get $netlist_ports $name] in the netlist, [dict get $lef_ports $name] in the abstract"
  }
}
foreach name [dict keys $lef_ports] {
  if {![dict exists $netlist_ports $name]} {
    fault "abstract pin $name is not in the netlist"
  }
}
if {![dict exists $places "power pins"] || ![dict exists $places "ground pins"]} {
  fault "the abstract has no supply pins"
}

# Check the abstract's south pins against the pin order, rank by rank
set csv $views/${design}_pins.csv
set file [open $csv]
gets $file
set order {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name direction edge layer x y rank
  if {$edge eq "south"} {
    lappend order [list $rank $name $layer]
  }
}
close $file
set order [lsort -integer -index 0 $order]
set south [lsort -integer -index 0 $south]
if {[llength $order] != [llength $south]} {
  fault "[llength $south] south pins in the abstract, [llength $order] in the pin order"
}
set mismatched 0
foreach listed $order placed $south {
  if {[lindex $listed 1] ne [lindex $placed 1] || [lindex $listed 2] ne [lindex $placed 2]} {
    incr mismatched
  }
}
puts "Read back: [llength $order] south pins in the pin order, $mismatched out of place or layer in the abstract"
if {$mismatched} {
  fault "$mismatched south pins differ between the abstract and the pin order"
}

# Measure how much of the outline each layer's obstructions cover
set area [expr {double($width) * $height}]
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr covered $layer 0
  dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY]}]
}
foreach layer [lsort -dictionary [dict keys $covered]] {
  puts [format "Read back: obstruction on %s over %.1f%% of the outline" $layer \
    [expr {100.0 * [dict get $covered $layer] / $area}]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} {
    fault "no obstruction on $layer"
  }
}

if {$faults} {
  puts "Read back: $faults faults in the layout views"
  exit 1
}
puts "Read back: done"
