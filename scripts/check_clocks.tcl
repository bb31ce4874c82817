# Macro clock roots of a clock tree or final database

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB names no database ([expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {unset}}])"
  puts "CHECK FAILED: the check could not run"
  exit 1
}
read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] .. flow macro_clocks.tcl]

# Apply a damaged case, when one is given
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

# Trace every macro clock pin to its port
if {[catch {check_macro_clocks} message]} {
  puts "FAIL: the macro clock check stopped ($message)"
  puts "CHECK FAILED: a macro clock pin is not on the clk tree"
  exit 1
}
puts "CHECK PASSED: every macro clock pin is on the ungated clk tree"
