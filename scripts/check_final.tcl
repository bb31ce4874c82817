# Vt mix and utilization of the final design

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok: $message"
}

# Stop with a failure when a database is missing, since a check that cannot run must not pass
foreach variable {CHECK_ODB CHECK_FLOORPLAN_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL: $variable names no database ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
    puts "CHECK FAILED: the check could not run"
    exit 1
  }
}

# Return the summed area in um2 of logic cells, macros and physical-only cells of a block
proc areas {block} {
  set logic 0.0
  set macros 0.0
  set physical 0.0
  set counts [dict create logic 0 slvt 0 physical 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      dict incr counts macros
      continue
    }
    if {![physical_only $master]} {
      set logic [expr {$logic + $area}]
      dict incr counts logic
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
    } else {
      set physical [expr {$physical + $area}]
      dict incr counts physical
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict merge $counts [dict create logic_area $logic macro_area $macros physical_area $physical \
    core_area $core_area]]
}

# Taps, fill and decap have no signal pin
proc physical_only {master} {
  global physical_masters
  set name [$master getName]
  if {![dict exists $physical_masters $name]} {
    set physical 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set physical 0
        break
      }
    }
    dict set physical_masters $name $physical
  }
  return [dict get $physical_masters $name]
}
set physical_masters [dict create]

# Load the final design
puts "Final check: $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  puts "Final check: damaging the design with $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}
set final [areas [ord::get_db_block]]
puts [format "Final check: %d logic cells, %d macros, %d taps, fill and decap cells left out" \
  [dict get $final logic] [dict get $final macros] [dict get $final physical]]
if {[dict get $final logic] == 0} {
  fail "the design has no logic cells"
}

puts "== SLVT share"
set slvt_limit 28.0
if {[dict get $final logic]} {
  set share [expr {100.0 * [dict get $final slvt] / [dict get $final logic]}]
  set figure [format "%.2f%% SLVT (%d of %d logic cells), limit %.0f%%" $share [dict get $final slvt] \
    [dict get $final logic] $slvt_limit]
  if {$share > $slvt_limit} {
    fail $figure
  } else {
    pass $figure
  }
}

puts "== Utilization"
puts "Final check: floorplan $::env(CHECK_FLOORPLAN_ODB)"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_FLOORPLAN_ODB)
set start [areas [[$start_db getChip] getBlock]]
set target 47.0
set tolerance 1.0
set utilization [expr {100.0 * ([dict get $start logic_area] + [dict get $start macro_area]) / [dict get $start core_area]}]
set figure [format "starting utilization %.2f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core), target %.0f%% within %.0f point" \
  $utilization [dict get $start logic_area] [dict get $start macro_area] [dict get $start core_area] $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  fail $figure
} else {
  pass $figure
}
set final_utilization [expr {100.0 * ([dict get $final logic_area] + [dict get $final macro_area]) / [dict get $final core_area]}]
puts [format "Final check: final utilization %.2f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core), no limit" \
  $final_utilization [dict get $final logic_area] [dict get $final macro_area] [dict get $final core_area]]
if {[dict get $start core_area] != [dict get $final core_area]} {
  fail [format "the floorplan's core of %.0f um2 is not the final design's %.0f um2" [dict get $start core_area] \
    [dict get $final core_area]]
}

if {$failures} {
  puts "CHECK FAILED: $failures problems"
  exit 1
}
puts "CHECK PASSED"
