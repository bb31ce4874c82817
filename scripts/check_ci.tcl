# CI checks on the globally placed design: constraints, macros and supplies

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Load both corners' libraries and the placed design
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# Make every object query that matches nothing a failure
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the mode's constraints and look for unconstrained endpoints, loops and clock faults
set mode $::env(FLOW_MODE)
puts "== Constraints of mode $mode"
foreach sdc $::env(FLOW_SDC) {
  puts "read_sdc $sdc"
  if {[catch {read_sdc $sdc} error]} {
    fail "$sdc: $error"
  }
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register unclocked in shift mode. Time them with the gate open, as sign-off does.
if {$mode eq "shift"} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [checked_get_pins [$inst getName]/SE]
    }
  }
}
set unconstrained [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0]
if {[llength $unconstrained] > 1} {
  foreach pin [lrange $unconstrained 1 10] {
    fail "unconstrained endpoint in $mode: $pin"
  }
}
if {![check_setup -verbose]} {
  fail "check_setup reports problems in mode $mode"
}
if {$mode ne "func"} {
  if {$failures} {
    puts "CI CHECK FAILED: $failures problems"
    exit 1
  }
  puts "CI CHECK PASSED"
  exit 0
}

puts "== Macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$box xMax] > [$o xMin] && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros checked"

puts "== Supplies"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# Check the grid's own connectivity; cells are not legalized yet, so they are not judged here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} error]} {
    fail "$net grid: $error"
  }
}

# Check that each macro has via stacks of both nets over its supply pins; only the macro grid
# puts vias inside a macro's outline
set low_x [[[lindex $macros 0] getBBox] xMin]
set low_y [[[lindex $macros 0] getBBox] yMin]
foreach inst $macros {
  set box [$inst getBBox]
  set low_x [expr {min($low_x, [$box xMin])}]
  set low_y [expr {min($low_y, [$box yMin])}]
}
foreach net_name {VDD VSS} {
  set counts [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $low_x || $y < $low_y} {
        continue
      }
      foreach inst $macros {
        set macro [$inst getBBox]
        if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
          dict incr counts [$inst getName]
          break
        }
      }
    }
  }
  foreach inst $macros {
    if {![dict exists $counts [$inst getName]]} {
      fail "[$inst getName] has no $net_name via over its pins"
    }
  }
}
puts "Supplies of [llength $macros] macros checked"

if {$failures} {
  puts "CI CHECK FAILED: $failures problems"
  exit 1
}
puts "CI CHECK PASSED"
