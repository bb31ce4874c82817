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
if {[info exists ::env(BERNAU_ECO_SPEF)] && $::env(BERNAU_ECO_SPEF) ne ""} {
  set spef $::env(BERNAU_ECO_SPEF)
  puts "ECO: parasitics read from $spef"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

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

# The resizer estimates the nets of the cells that it changes from global routing; no net is
# rerouted, since no pin moves
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -sequence vt_swap -skip_pin_swap -verbose
global_route -end_incremental

# The resizer also sizes a few cells up, even when told to swap only (63 on run r12e), and a
# larger cell overlaps its neighbours and its wires: put each back in its old size, in the SLVT
# flavour where the kit has one of the same outline, else as it was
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
puts "ECO: $reverted cells sized up by the resizer put back in their old size"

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
