# Timing views read back

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set read $::env(VIEWS_READ)
set faults 0
file mkdir $views/read

# Count a fault and go on, so that one run lists them all
proc fault {message} {
  puts "Read back: FAULT $message"
  incr ::faults
}

# Read a corner's cell and macro libraries
proc read_corner_libraries {corner} {
  foreach variable $::env(VIEWS_LIBS_$corner) {
    foreach library $::env($variable) {
      read_liberty -corner $corner $library
    }
  }
}

# Return the ports of the netlist as {direction range name}, from its module header
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return $ports
}

set netlist $views/$design.v
set corners $::env(VIEWS_CORNERS)

if {$read eq "models"} {
  # Count each model's pins and arcs, as the timer reads them
  set ports [netlist_ports $netlist]
  set bit_names {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend bit_names "$name\[$bit\]"
      }
    } else {
      lappend bit_names $name
    }
  }
  set bits [llength $bit_names]
  puts "Read back: netlist $netlist has [llength $ports] ports, $bits bits"
  define_corners {*}$corners
  foreach corner $corners {
    set model $views/${design}_$corner.lib
    puts "Read back: model $model ([format %.1f [expr {[file size $model] / 1e6}]] MB)"
    read_liberty -corner $corner $model
    read_corner_libraries $corner
    set cell [get_lib_cells ${design}_$corner/$design]
    if {$cell eq ""} {
      fault "$model has no cell $design"
      continue
    }

    # Count the pins as the timer reads them
    set lib_pins [dict create]
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      dict set lib_pins [get_property $pin full_name] [get_property $pin direction]
    }
    set missing 0
    foreach bit $bit_names {
      if {![dict exists $lib_pins $bit]} {
        incr missing
      }
    }
    puts "Read back: $corner model has [dict size $lib_pins] pins and buses, $missing of $bits netlist bits missing"
    if {$missing} {
      fault "$corner model lacks $missing pins of the netlist"
    }
    foreach supply {VDD VSS} {
      if {[dict exists $lib_pins $supply]} {
        fault "$corner model has $supply as a signal pin"
      }
    }

    # Count the arcs by type, and list the pins that have none
    set roles [dict create]
    set pin_roles [dict create]
    set ranges [dict create]
    set file [open $model]
    set pin ""
    set role ""
    set delay 0
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        dict set pin_roles $pin {}
        set role ""
      } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?} $line -> role]} {
        dict incr roles $role
        dict lappend pin_roles $pin $role
      } elseif {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> table]} {
        set delay [expr {$table in {cell_rise cell_fall rise_constraint fall_constraint}}]
      } elseif {$role ne "" && $delay && [regexp {^\s*values\((.*)\)} $line -> numbers]} {
        foreach value [regexp -all -inline {[-0-9.eE]+} $numbers] {
          if {![dict exists $ranges $role]} {
            dict set ranges $role [list $value $value]
          }
          lassign [dict get $ranges $role] low high
          dict set ranges $role [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
        }
      }
    }
    close $file
    puts "Read back: $corner model arcs: $roles"
    set ungrouped 0
    foreach bit $bit_names {
      if {![dict exists $pin_roles $bit]} {
        incr ungrouped
      }
    }
    puts "Read back: $corner model file has a pin group for [expr {$bits - $ungrouped}] of $bits netlist bits"
    if {$ungrouped} {
      fault "$corner model file has no pin group for $ungrouped netlist bits"
    }
    dict for {role range} $ranges {
      puts [format "Read back: %s model %s delays and constraints from %.1f to %.1f ps" $corner $role {*}$range]
    }
    set bare $views/read/${design}_${corner}_pins_without_arcs.txt
    set out [open $bare w]
    set without [dict create]
    dict for {pin kinds} $pin_roles {
      if {![llength $kinds] && [dict exists $lib_pins $pin]} {
        set direction [dict get $lib_pins $pin]
        dict incr without $direction
        puts $out "$direction $pin"
      }
    }
    close $out
    puts "Read back: $corner model pins without an arc: $without, listed in $bare"
    foreach role {setup_rising hold_rising rising_edge} {
      if {![dict exists $roles $role]} {
        fault "$corner model has no $role arc"
      }
    }
  }

  # Instantiate the model alone, with the netlist's ports, and link it
  set wrapper $views/read/${design}_top.v
  set file [open $wrapper w]
  set names {}
  foreach port $ports {
    lappend names [lindex $port 2]
  }
  puts $file "module ${design}_top ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  set connections {}
  foreach name $names {
    lappend connections "    .$name\($name\)"
  }
  puts $file "  $design block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_top

  set unlinked [llength [get_cells -filter "ref_name != $design" *]]
  puts "Read back: [llength [get_cells *]] instance of the model in ${design}_top, [llength [get_ports *]] ports, $unlinked other cells"
} else {
  # Link the netlist at the sign-off corners and read the mode's constraints and the parasitics
  set mode $read
  set mode_corners $::env(VIEWS_MODE_CORNERS)
  define_corners {*}$mode_corners
  foreach corner $mode_corners {
    read_corner_libraries $corner
  }
  puts "Read back: netlist $netlist"
  read_verilog $netlist
  link_design $design
  puts "Read back: netlist links, [llength [get_cells *]] cells, [llength [get_ports *]] ports"
  set sdc $views/${design}_$mode.sdc
  puts "Read back: constraints $sdc"
  read_sdc $sdc
  if {![llength [all_clocks]]} {
    fault "$sdc defines no clock"
  }
  foreach corner $mode_corners {
    set spef $views/${design}_$corner.spef
    puts "Read back: parasitics $spef ([format %.0f [expr {[file size $spef] / 1e6}]] MB)"
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation

  # Count what the constraints leave unchecked
  set check $views/read/${design}_${mode}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $check
  set file [open $check]
  set warnings {}
  while {[gets $file line] >= 0} {
    if {[regexp {^Warning(?: \d+)?: (.*)} $line -> warning]} {
      lappend warnings $warning
      puts "Read back: $mode check_setup: $warning"
    }
  }
  close $file
  puts "Read back: $mode check_setup gives [llength $warnings] warnings, listed in $check"
  foreach warning $warnings {
    if {[string match "*no clock*" $warning]} {
      fault "$mode mode: $warning"
    }
  }

  # Report the mode's slack at both corners, then its clocks, since a generated clock has its
  # period only once the timing graph exists
  foreach corner $mode_corners {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "Read back: %s mode at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $mode $corner $setup $hold]
  }
  foreach clock [all_clocks] {
    puts [format "Read back: %s clock %s, period %.1f, sources %s, propagated %s" $mode [get_name $clock] \
      [get_property $clock period] [get_full_name [get_property $clock sources]] \
      [get_property $clock is_propagated]]
  }
}

if {$faults} {
  puts "Read back: $faults faults in the timing views"
  exit 1
}
puts "Read back: done"
