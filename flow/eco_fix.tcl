# Timing ECO on the routed database after the threshold voltage swaps: repeaters on the nets whose
# extracted slew exceeds the limit, and delay buffers ahead of the pins whose extracted hold slack
# is below zero. Each edit is chosen on the extracted wires: the resizer (flow/eco_repair.tcl)
# times the nets that it changes by global routing's estimate, which on run r18 read +0.03 ps
# where the extracted wires gave -36.75 ps. Reads 5_4_eco_swapped.odb, the result of the
# threshold voltage ECO (flow/eco_vt.tcl, flow/eco_apply.tcl), and writes 5_4_eco_repaired.odb,
# whose changed nets flow/eco_route.tcl routes.
#
# On run r18e most pins over the slew limit (297 at SS) are at the end of 105 to 302 um of routed
# wire from one of the placement's repeaters (runs/r18f.rst); each such net gets a repeater
# halfway between its driver and its late loads. The worst hold misses (13 endpoints at FF) are
# scan inputs fed straight from another flop's output against up to 67 ps of clock skew.
# Not yet part of the flow: on run r18f the routing of its 502 nets was stopped in round 0.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_swapped.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_report.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

# Extract the routed wires, or read a SPEF extracted from the same wires (BERNAU_ECO_SPEF: the
# threshold voltage ECO changes no wire)
eco_parasitics 5_4_eco_fix_before.spef
report_eco before

# Pins over the slew limit at a corner, as the timer reports them
proc slew_violators {corner} {
  set report $::env(REPORTS_DIR)/5_4_eco_fix_slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $report
  set pins {}
  set fp [open $report]
  foreach line [split [read $fp] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  close $fp
  return $pins
}

proc iterm_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A buffer of master that takes the loads (input pins of one net) onto a net of its own, placed at
# {x y} in microns for the legalizer. The edit is made on the database, which the timer follows;
# the resizer's insert_buffer stopped this process with a segmentation fault in makeNewInstName.
set eco_serial 0
proc eco_buffer {master_name loads x y prefix} {
  global dbu eco_serial
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set net [[lindex $loads 0] getNet]
  while {[$block findInst "${prefix}_$eco_serial"] ne "NULL" || [$block findNet "${prefix}_net_$eco_serial"] ne "NULL"} {
    incr eco_serial
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$eco_serial"]
  set new_net [odb::dbNet_create $block "${prefix}_net_$eco_serial"]
  incr eco_serial
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  $input connect $net
  $output connect $new_net
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  return $inst
}

eco_record
remove_fillers
global_route -start_incremental

# Repeaters: group the violating pins by net (both corners), then put one repeater halfway
# between the net's driver and the centroid of its violating loads, driving those loads. A
# violating output pin counts all the loads of its net.
set repeater_cell $::env(BERNAU_ECO_REPEATER_CELL)
set slew_pins [lsort -unique [concat [slew_violators slow] [slew_violators fast]]]
set late_loads [dict create]
set unresolved 0
foreach name $slew_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "ECO: slew pin $name not found (a port?), left as it is"
    incr unresolved
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO: slew pin $name is on clock net [$net getName], left to the clock tree"
    incr unresolved
    continue
  }
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict lappend late_loads [$net getName] $load
      }
    }
  } else {
    dict lappend late_loads [$net getName] $iterm
  }
}
set repeaters 0
dict for {net_name loads} $late_loads {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    puts "ECO: net $net_name has no cell driving it (a port?), left as it is"
    incr unresolved
    continue
  }
  set loads [lsort -unique $loads]
  lassign [iterm_location $driver] dx dy
  set cx 0.0
  set cy 0.0
  foreach load $loads {
    lassign [iterm_location $load] x y
    set cx [expr {$cx + $x / [llength $loads]}]
    set cy [expr {$cy + $y / [llength $loads]}]
  }
  eco_buffer $repeater_cell $loads [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}] eco_repeater
  incr repeaters
}
puts "ECO: [llength $slew_pins] pins over the slew limit on [dict size $late_loads] nets, $repeaters repeaters\
  ($unresolved pins or nets left as they are)"

# Hold: ahead of each endpoint below BERNAU_ECO_HOLD_MARGIN of hold slack at the fast corner, as
# many delay cells as that margin needs at BERNAU_ECO_HOLD_STEP_PS each, placed at the pin
set hold_cell $::env(BERNAU_ECO_HOLD_CELL)
set margin [expr {$::env(BERNAU_ECO_HOLD_MARGIN_PS) * 1e-12}]
set hold_buffers 0
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max [sta::time_sta_ui $margin] \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
foreach {end_name slack} $hold_ends {
  set pin [sta::find_pin $end_name]
  set iterm [sta::sta_to_db_pin $pin]
  set count [expr {int(ceil(($::env(BERNAU_ECO_HOLD_MARGIN_PS) - $slack) / $::env(BERNAU_ECO_HOLD_STEP_PS)))}]
  for {set i 0} {$i < $count} {incr i} {
    eco_buffer $hold_cell [list $iterm] {*}[iterm_location $iterm] eco_hold
    incr hold_buffers
  }
  puts "ECO: hold endpoint $end_name at $slack ps, $count delay cells"
}
puts "ECO: [expr {[llength $hold_ends] / 2}] hold endpoints, $hold_buffers delay cells"

eco_legalize
set changed_nets [eco_unroute_changed]

# Global routing for the changed nets; the guides are saved with the database
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set lost 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![dict exists $changed_nets [$net getName]]} {
    incr lost
  }
}
puts "ECO: $lost unchanged nets without wires after global routing, routed with the changed nets"
puts "ECO: repaired database written"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
