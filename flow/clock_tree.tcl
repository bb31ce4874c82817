# Clock tree preparation

# Estimate clock wires on M5, where the tree's trunks are routed; the platform's default clock
# resistance is that of the thinnest layers
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net before the tree is built. The builder would give
# them a tree of their own, clocked well ahead of the registers that feed them; they are hung on
# the register tree once it stands (flow/clock_tree_repair.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their nets"
if {[llength $::macro_clock_pins] != 32} {
  utl::error FLW 931 "Expected 32 macro clock pins (16 data macros with one, 8 tag macros with two)"
}
