# Timing ECO on the routed database, second process: apply the threshold voltage swaps of
# flow/eco_vt.tcl (5_4_eco_swaps.txt) to the routed database, check that every wire is still
# there, and report the timing with the parasitics extracted before the swaps, which they do not
# change. Writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# Signal nets of two or more pins that have no wire
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets $block]

set swaps 0
set fp [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $fp line] >= 0} {
  lassign [split $line " "] name old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
    utl::error FLW 951 "ECO: $name is not a $old_name in the routed database"
  }
  set old [$inst getMaster]
  set new [$db findMaster $new_name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 952 "ECO: $new_name does not have the outline of $old_name ($name)"
  }
  $inst swapMaster $new
  incr swaps
}
close $fp
set unrouted_after [unrouted_nets $block]
if {$unrouted_after != $unrouted_before} {
  utl::error FLW 953 "ECO: $unrouted_before nets without wires before the swaps, $unrouted_after after"
}
puts "ECO: $swaps cells swapped, $unrouted_after signal nets without wires before and after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO: database written"

# The parasitics that flow/eco_vt.tcl extracted or read
source [file join [file dirname [info script]] eco_report.tcl]
if {[info exists ::env(BERNAU_ECO_SPEF)] && $::env(BERNAU_ECO_SPEF) ne ""} {
  set spef $::env(BERNAU_ECO_SPEF)
} else {
  set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
report_eco after
puts "ECO: done"
