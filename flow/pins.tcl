# Pin order of the neighbours' channel

# South edge, NoC ports: channels AW, W, B, AR, R, each signal bit by bit, ports 0 to 3 interleaved
set noc_signals {
  awid awaddr awlen awsize awburst awlock awcache awprot awqos awvalid awready
  wdata wstrb wlast wvalid wready
  bid bresp bvalid bready
  arid araddr arlen arsize arburst arlock arcache arprot arqos arvalid arready
  rid rdata rresp rlast rvalid rready
}

# South edge, ACE port: channels AR, R, AW, W, B, AC, CR, CD
set ace_signals {
  arid araddr arlen arsize arburst arlock arcache arprot arqos ardomain arsnoop arbar arvalid arready
  rid rdata rresp rlast rvalid rready rack
  awid awaddr awlen awsize awburst awlock awcache awprot awqos awdomain awsnoop awbar awvalid awready
  wdata wstrb wlast wvalid wready
  bid bresp bvalid bready wack
  acaddr acsnoop acprot acvalid acready
  crresp crvalid crready
  cddata cdlast cdvalid cdready
}

# North edge: register port, then clocks and resets, then scan
set csr_signals {
  awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready
  araddr arvalid arready rdata rresp rvalid rready irq
}
set control_pins {clk_reg rst_reg_n clk rst_n test_mode scan_en}

set block [ord::get_db_block]

# Return the bits of a port, scalar or bus, lowest bit first
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {![llength $bits]} {
    utl::error FLW 911 "Port $name is not in the netlist"
  }
  return $bits
}

set south {}
foreach signal $noc_signals {
  set width [llength [port_bits noc0_$signal]]
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set port 0} {$port < 4} {incr port} {
      lappend south [lindex [port_bits noc${port}_$signal] $bit]
    }
  }
}
foreach signal $ace_signals {
  lappend south {*}[port_bits ace_$signal]
}

set north {}
foreach signal $csr_signals {
  lappend north {*}[port_bits csr_$signal]
}
foreach name $control_pins {
  lappend north {*}[port_bits $name]
}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Check that the lists name every port exactly once
set listed [concat $south $north]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 912 "A port is listed twice in the pin order"
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  utl::error FLW 913 "[llength $listed] ports in the pin order, [llength [$block getBTerms]] in the netlist"
}

# Return the x of the track of a vertical layer nearest to x, all in DBU
proc nearest_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

# Place pins alternately on M5 and M7 at one pitch, from x_start, on the south or north edge
proc place_pin_row {names x_start pitch edge} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [nearest_track $layer [expr {round($x_start + $index * $pitch)}]]
    set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {8 * $width}]]] \
      -force_to_die_boundary
    incr index
  }
}

# Spread the south pins over the whole edge, leaving one pitch free at each end
set die [$block getDieArea]
set core [$block getCoreArea]
set south_pitch [expr {double([$core dx]) / ([llength $south] + 1)}]
place_pin_row $south [expr {[$core xMin] + $south_pitch}] $south_pitch south
puts [format "Pins: %d on the south edge at %.3f um" [llength $south] [ord::dbu_to_microns [expr {round($south_pitch)}]]]

# Centre the north pins on the middle channel, at the narrowest pitch that keeps one M7 track
# between pins
set north_pitch [expr {2 * [[[[ord::get_db] getTech] findLayer M7] getPitchX]}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set north_start [expr {$middle - ([llength $north] - 1) * $north_pitch / 2}]
place_pin_row $north $north_start $north_pitch north
puts [format "Pins: %d on the north edge at %.3f um" [llength $north] [ord::dbu_to_microns $north_pitch]]
