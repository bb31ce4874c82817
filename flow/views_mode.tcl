# Constraints of one mode

set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

# Load the database with the corners of sign-off, so that each port's reference register is the
# one nearest the mean arrival at both
puts "Views: $mode mode from $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set corners $::env(VIEWS_MODE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach variable $::env(VIEWS_LIBS_$corner) {
    foreach library $::env($variable) {
      read_liberty -corner $corner $library
    }
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate each corner with its own extracted parasitics
proc annotate {} {
  if {$::env(VIEWS_PARASITICS) eq "extract"} {
    foreach corner $::env(VIEWS_MODE_CORNERS) {
      read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}
annotate

# Read the mode's constraints so that port budgets count from the built tree
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
foreach sdc $::env(VIEWS_SDC) {
  puts "Views: reading $sdc"
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Annotate again, because a load set after the parasitics is timed wrongly until they are read
annotate

# Report the mode's slack and its worst paths over both corners, for the log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Write the constraints as they now stand
set sdc_out $views/${design}_$mode.sdc
write_sdc -no_timestamp $sdc_out
if {![file exists $sdc_out] || [file size $sdc_out] == 0} {
  error "Views: $sdc_out was not written"
}

# Check that the port budgets name their reference registers once the tree is built
set file [open $sdc_out]
set delays 0
set referenced 0
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr delays
    if {[string match "*-reference_pin*" $line]} {
      incr referenced
    }
  }
}
close $file
puts "Views: wrote $sdc_out, $referenced of $delays port delays with a reference register"
if {$::clock_tree_built && $referenced == 0} {
  error "Views: $sdc_out has no port delay against a reference register"
}
puts "Views: done"
