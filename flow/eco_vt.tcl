# Timing ECO on the routed database that leaves every wire in place, first process: setup repair
# by threshold voltage swaps only, written as a list of swaps (5_4_eco_swaps.txt) that
# flow/eco_apply.tcl applies to the routed database. ASAP7's LVT and SLVT cells of one function and
# drive share their outline and pins, so a swap needs no new routing and the extracted parasitics
# stay valid after it. This process's own database is not kept: the resizer needs incremental
# global routing, which took the detailed wires off 3,461 nets on run r12e.
#
# The ECO that also sizes and buffers (flow/eco_repair.tcl, flow/eco_route.tcl) needs the
# detailed router on the routed database, which on run r12 counted 2,502,903 violations 20% into
# its first round, with or without the guides of the nets that kept their wires (runs/r12e.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires, or read a SPEF that an earlier ECO run extracted from this same
# database (BERNAU_ECO_SPEF); the kit has one set of rules, so both corners take the same file
source [file join [file dirname [info script]] eco_report.tcl]
set spef [eco_parasitics 5_4_eco_before.spef]

report_eco before

# Record each cell's master, outline and place
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
    {*}[$inst getLocation] [$inst getOrient]]
}
# Each pin's net: a swap of commutative pins (which the resizer makes unless told not to) would
# leave the wires on the old pins
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set connections [dict create]
foreach inst [$block getInsts] {
  dict set connections [$inst getName] [pin_nets $inst]
}

# The resizer also sizes a few cells up, even when told to swap only (63 on run r12e, 65 on run
# r18), and a larger cell overlaps its neighbours and its wires: put each back in its old size,
# in the SLVT flavour where the kit has one of the same outline, else as it was
proc revert_sized {before} {
  set block [ord::get_db_block]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [dict get $before $name] old_master width height
    set master [$inst getMaster]
    if {$old_master eq [$master getName] || ([$master getWidth] == $width && [$master getHeight] == $height)} {
      continue
    }
    set back [[ord::get_db] findMaster [regsub {_75t_[A-Z]+$} $old_master _75t_SL]]
    if {$back eq "NULL" || [$back getWidth] != $width || [$back getHeight] != $height} {
      set back [[ord::get_db] findMaster $old_master]
    }
    $inst swapMaster $back
    incr reverted
  }
  return $reverted
}

# The resizer's swaps. It times the nets of the cells that it changes by global routing's estimate
# (no net is rerouted, since no pin moves), and ends at its own figure: on run r18 it read +0.03
# ps where the extracted wires gave -36.75 ps on the same endpoint. Every violating endpoint is
# repaired (the stages before the ECO repair only the worst TNS_END_PERCENT).
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_pin_swap -verbose
global_route -end_incremental
puts "ECO: [revert_sized $before] cells sized up by the resizer put back in their old size"

# Then swaps on the extracted timing. The wires are unchanged, so the extracted parasitics are read
# again and stay exact after every swap. For each endpoint that still misses setup, every LVT cell
# of its worst path that has an SLVT twin of the same outline is swapped; a swap is taken back if
# it brings hold through the cell's output below zero (or lower, where it was below zero already),
# and all of them are taken back if the endpoint gains nothing. Clock tree cells and macros stay.
read_spef -corner slow $spef
read_spef -corner fast $spef
report_eco "resizer swaps, before extracted"

proc faster_twin {master} {
  set name [$master getName]
  if {![regexp {_75t_L$} $name]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster [regsub {_75t_L$} $name _75t_SL]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

# Hold slack through a cell's outputs, the worst over the corners
proc output_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path that may be swapped, as pairs of the timer's cell and the database's instance:
# not on a clock net, not a macro, LVT with an SLVT twin
proc path_candidates {path} {
  set cells {}
  set seen {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $seen $inst] >= 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend seen $inst
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock && [faster_twin [$inst getMaster]] ne "NULL"} {
      lappend cells $cell $inst
    }
  }
  return $cells
}

set extracted_swaps 0
set extracted_kept_back 0
for {set pass 1} {$pass <= 3} {incr pass} {
  # A path found before a swap is stale after it (reading it stopped the timer with a segmentation
  # fault): keep the endpoints, and find each one's worst path again when its turn comes
  set end_pins {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend end_pins [get_property $path endpoint]
  }
  puts "ECO: extracted pass $pass, [llength $end_pins] endpoints miss setup"
  set pass_swaps 0
  foreach end_pin $end_pins {
    set end_slack [get_property $end_pin slack_max]
    if {$end_slack >= 0} {
      continue
    }
    set path [find_timing_paths -to $end_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] != 1} {
      puts "ECO: no single worst path to [get_full_name $end_pin] ([llength $path] found), left as it is"
      continue
    }
    set candidates [path_candidates [lindex $path 0]]
    # Hold before and after the swaps of the whole path, so that the timer updates twice a path
    # and not twice a cell
    set hold_before {}
    foreach {cell inst} $candidates {
      lappend hold_before [output_hold_slack $cell]
    }
    set swapped {}
    foreach {cell inst} $candidates {
      set old [$inst getMaster]
      $inst swapMaster [faster_twin $old]
      lappend swapped $inst $old
    }
    set kept {}
    foreach {cell inst} $candidates {old_hold} $hold_before {
      set hold_after [output_hold_slack $cell]
      set old [lindex $swapped [expr {[lsearch -exact $swapped $inst] + 1}]]
      if {$hold_after < 0 && $hold_after < $old_hold} {
        $inst swapMaster $old
        incr extracted_kept_back
      } else {
        lappend kept $inst $old
      }
    }
    set swapped $kept
    if {[get_property $end_pin slack_max] <= $end_slack} {
      foreach {inst old} $swapped {
        $inst swapMaster $old
      }
      incr extracted_kept_back [expr {[llength $swapped] / 2}]
      continue
    }
    incr pass_swaps [expr {[llength $swapped] / 2}]
  }
  incr extracted_swaps $pass_swaps
  puts "ECO: extracted pass $pass, $pass_swaps cells swapped"
  if {$pass_swaps == 0} {
    break
  }
}
puts "ECO: $extracted_swaps cells swapped on the extracted timing, $extracted_kept_back swaps taken back"
report_eco "extracted swaps"

# Every changed cell must keep its outline, place and orientation, and no cell may come or go
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 941 "ECO: new cell $name"
  }
  lassign [dict get $before $name] old_master width height x y orient
  if {[pin_nets $inst] ne [dict get $connections $name]} {
    utl::error FLW 944 "ECO: $name changed its connections"
  }
  if {$old_master eq [$master getName]} {
    continue
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height || \
      [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    utl::error FLW 942 "ECO: $name changed outline or place ($old_master to [$master getName])"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 943 "ECO: the number of cells changed"
}
puts "ECO: $swapped cells swapped to another threshold voltage"

# The swaps, one line a cell: instance, old master, new master
set fp [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set old_master [lindex [dict get $before [$inst getName]] 0]
  if {$old_master ne [[$inst getMaster] getName]} {
    puts $fp "[$inst getName] $old_master [[$inst getMaster] getName]"
  }
}
close $fp
puts "ECO: swaps written"
