# Timing view of one corner

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# Stop on a view that is missing or empty
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "Views: $path was not written"
  }
  puts [format "Views: wrote %s (%.1f MB)" $path [expr {[file size $path] / 1e6}]]
}

# Load the database and this corner's libraries only. With two corners in one session the fast
# model was given the slow clock-to-output delay.
puts "Views: $corner corner from $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
foreach variable $::env(VIEWS_LIBS) {
  foreach library $::env($variable) {
    puts "Views: reading $library"
    read_liberty $library
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires, or estimate them on a database that has no routing yet
file mkdir $views
cd $views
set spef $views/${design}_$corner.spef
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  # The platform's rules hold one process corner, so every corner extracts with model 0
  puts "Views: extracting with $::env(RCX_RULES)"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  check_written $spef
  file delete $views/$design.totCap
  read_spef $spef
} else {
  puts "Views: no routing, estimating parasitics from placement; SPEF skipped"
  estimate_parasitics -placement
}

# Drop set_driving_cell while the constraints are read. The timing model would count the driver's
# delay into every arc of the port, the clock port's into all of them, and the chip times its own
# drivers.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::views_drivers_dropped
}
set ::views_drivers_dropped 0

# Read the functional constraints so that port budgets count from the built tree
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
foreach sdc $::env(VIEWS_SDC) {
  puts "Views: reading $sdc"
  read_sdc $sdc
}
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "Views: $::views_drivers_dropped set_driving_cell commands left out"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Annotate again, because a load set after the parasitics is timed wrongly until they are read
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Report the corner's slack, for the log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Report each bank's worst setup slack, paths into the bank and paths out of it
set bank_report [open $views/bank_slack_$corner.txt w]
puts $bank_report "bank  into (ps)  out of (ps)"
for {set bank 0} {$bank < 4} {incr bank} {
  set cells [get_cells u_bank$bank.*]
  if {[llength $cells] == 0} {
    error "Views: no cell of bank $bank"
  }
  set row [list $bank]
  foreach direction {-to -from} {
    set paths [find_timing_paths $direction $cells -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      error "Views: no path $direction bank $bank"
    }

    # Take the worst path group, since each group gives its own path; slack is in ps, as the SDC
    set slack {}
    foreach path $paths {
      set path_slack [get_property $path slack]
      if {$slack eq {} || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    lappend row [format %.1f $slack]
  }
  puts $bank_report [format "%-5s %-10s %s" {*}$row]
  puts "Views: bank [lindex $row 0] worst setup slack into [lindex $row 1] ps, out of [lindex $row 2] ps"
}
close $bank_report

# Write the model
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
check_written $liberty

# Declare the supplies as power and ground pins, which the model writes as plain inputs
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\n} $text line indent voltage]} {
  error "Views: $liberty has no nominal voltage"
}
set text [string map [list $line "$line${indent}voltage_map(VDD, $voltage);\n${indent}voltage_map(VSS, 0.0);\n"] $text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  set group "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
  if {![regsub $pattern $text $group text]} {
    error "Views: $liberty has no plain pin $pin"
  }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "Views: $liberty declares VDD and VSS as supply pins at $voltage V"
puts "Views: done"
