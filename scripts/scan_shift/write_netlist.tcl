# Netlist for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {[info exists ::env(SCAN_DAMAGE)]} {
  puts "Scan netlist: damaging the design with $::env(SCAN_DAMAGE)"
  source $::env(SCAN_DAMAGE)
}
set output [file normalize $::env(SCAN_BUILD)]
file mkdir $output

# Collect masters without signal pins (taps, fill, decap)
set physical {}
set masters [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[dict exists $masters $name] || $name in $physical} {
    continue
  }
  set signal [$master isBlock]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    dict set masters $name 1
  } else {
    lappend physical $name
  }
}
puts "Scan netlist: $scan_flops scan flops, [dict size $masters] cell types, leaving out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $output/netlist.v
puts "Scan netlist: wrote $output/netlist.v"

# List the cell types, which must all have a model
set file [open $output/masters.txt w]
puts $file [join [lsort [dict keys $masters]] "\n"]
close $file

# Find the width of every port
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set width 1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [$bterm getIoType]
}

# Connect clocks and test pins to the testbench, hold the resets off and every other input low
set tied {clk clock clk_reg clock rst_n 1'b1 rst_reg_n 1'b1 scan_en scan_en test_mode test_mode \
  scan_in scan_in scan_out scan_out}
foreach name [dict keys $tied] {
  if {![dict exists $widths $name]} {
    utl::error FLW 951 "The netlist has no port $name"
  }
}
set chains [dict get $widths scan_in]
if {[dict get $widths scan_out] != $chains} {
  utl::error FLW 952 "scan_in has $chains bits, scan_out [dict get $widths scan_out]"
}
set connections {}
foreach name [lsort [dict keys $widths]] {
  if {[dict exists $tied $name]} {
    lappend connections "  .$name\([dict get $tied $name]\)"
  } elseif {[dict get $directions $name] eq "INPUT"} {
    lappend connections "  .$name\([dict get $widths $name]'b0\)"
  } else {
    lappend connections "  .$name\(\)"
  }
}
set file [open $output/ports.vh w]
puts $file [join $connections ",\n"]
close $file

set file [open $output/facts.vh w]
puts $file "localparam CHAINS = $chains;"
puts $file "localparam SCAN_FLOPS = $scan_flops;"
close $file
puts "Scan netlist: $chains chains, [dict size $widths] ports connected"
