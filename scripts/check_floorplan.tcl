# Floorplan and scan checks on the placed design

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok: $message"
}

# Read the flow's settings
set settings [dict create]
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

# Load the kit and the placed design
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "Damaging the design with $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

puts "== Utilization at the start"
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOW_FLOORPLAN_ODB)
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
set target [dict get $settings BERNAU_UTILIZATION]
if {abs($utilization - $target) > 1.0} {
  fail [format "utilization at the floorplan is %.2f%%, target %s%%" $utilization $target]
} else {
  pass [format "utilization at the floorplan %.2f%% (target %s%%)" $utilization $target]
}
if {[$start_core dx] < 2 * [$start_core dy]} {
  fail "the core is [um [$start_core dx]] x [um [$start_core dy]] um, not wide and shallow"
} else {
  pass "core [um [$start_core dx]] x [um [$start_core dy]] um"
}

puts "== Macros"
set section_failures $failures
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, 24 expected"
}
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set data_bottom {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![regexp {u_bank(\d)[./]u_(data|tag)(\d)[./]u_ram$} $name -> bank kind index]} {
    fail "$name is not a bank macro"
    continue
  }
  # Orientation: pin edges of each pair face each other, tags face the bank centre
  set expected [expr {$index % 2 ? "MX" : "R180"}]
  if {$orient ne $expected} {
    fail "$name is $orient, $expected expected"
  }
  if {$kind eq "data"} {
    if {[$box yMax] != [$core yMax]} {
      fail "$name top at [um [$box yMax]], not flush with the north core edge [um [$core yMax]]"
    }
    dict set data_bottom $bank [$box yMin]
  }
  # Side of the middle channel
  set west [expr {[$box xMax] <= $middle}]
  if {$west != ($bank < 2)} {
    fail "bank $bank macro $name is on the wrong side of the middle"
  }
  # Placement status, inside the core, on the manufacturing grid
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  # Signal pins on M4 tracks
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($y - $m4_origin) % $m4_step} {
      incr off
    }
  }
  if {$off} {
    fail "$name has $off pins off the M4 tracks"
  }
  # Keep-out: a halo, and no cell inside it
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no keep-out"
  } else {
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    dict set keepouts $name $keepout
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_bank(\d)[./]u_tag} $name -> bank] && [dict exists $data_bottom $bank]} {
    if {[[$inst getBBox] yMax] > [dict get $data_bottom $bank]} {
      fail "$name is not under its bank's data macros"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name keepout} $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {$failures == $section_failures} {
  pass "24 macros placed, oriented, on track and kept out ($intruders cells in keep-outs)"
}

puts "== Pins"
set noc_channels {
  {awid awaddr awlen awsize awburst awlock awcache awprot awqos awvalid awready}
  {wdata wstrb wlast wvalid wready}
  {bid bresp bvalid bready}
  {arid araddr arlen arsize arburst arlock arcache arprot arqos arvalid arready}
  {rid rdata rresp rlast rvalid rready}
}
set ace_channels {
  {arid araddr arlen arsize arburst arlock arcache arprot arqos ardomain arsnoop arbar arvalid arready}
  {rid rdata rresp rlast rvalid rready rack}
  {awid awaddr awlen awsize awburst awlock awcache awprot awqos awdomain awsnoop awbar awvalid awready}
  {wdata wstrb wlast wvalid wready}
  {bid bresp bvalid bready wack}
  {acaddr acsnoop acprot acvalid acready}
  {crresp crvalid crready}
  {cddata cdlast cdvalid cdready}
}
# Rank each south pin by the neighbours' rule
set rank [dict create]
set position 0
foreach channel $noc_channels {
  foreach signal $channel {
    for {set bit 0} {1} {incr bit} {
      set found 0
      for {set port 0} {$port < 4} {incr port} {
        foreach name [list "noc${port}_$signal\[$bit\]" [expr {$bit ? "" : "noc${port}_$signal"}]] {
          if {$name ne "" && [$block findBTerm $name] ne "NULL"} {
            dict set rank $name [incr position]
            set found 1
          }
        }
      }
      if {!$found} {
        break
      }
    }
  }
}
foreach channel $ace_channels {
  foreach signal $channel {
    if {[$block findBTerm "ace_$signal"] ne "NULL"} {
      dict set rank "ace_$signal" [incr position]
      continue
    }
    for {set bit 0} {[$block findBTerm "ace_$signal\[$bit\]"] ne "NULL"} {incr bit} {
      dict set rank "ace_$signal\[$bit\]" [incr position]
    }
  }
}
set section_failures $failures
set south {}
set north_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set pin [lindex $pins 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  if {[regexp {^(noc\d|ace)_} $name]} {
    if {!$on_south} {
      fail "$name is not on the south edge"
    }
    if {$layer ni {M5 M7}} {
      fail "$name is on $layer, not M5 or M7"
    }
    if {![dict exists $rank $name]} {
      fail "$name is not in the neighbours' pin order"
      continue
    }
    lappend south [list $x [dict get $rank $name] $name]
  } else {
    if {!$on_north} {
      fail "$name is not on the north edge"
    }
    lappend north_x $x
  }
}
if {[llength $south] != [dict size $rank]} {
  fail "[llength $south] south pins, [dict size $rank] in the order"
}
set previous 0
set misplaced 0
foreach item [lsort -integer -index 0 $south] {
  lassign $item x order name
  if {$order != $previous + 1} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "$name at x [um $x] is number $order in the neighbours' order, after number $previous"
    }
  }
  set previous $order
}
set third [expr {([$die xMax] - [$die xMin]) / 3}]
set north_x [lsort -integer $north_x]
if {[lindex $north_x 0] < [$die xMin] + $third || [lindex $north_x end] > [$die xMax] - $third} {
  fail "north pins spread from [um [lindex $north_x 0]] to [um [lindex $north_x end]] um, outside the middle third"
}
if {$failures == $section_failures} {
  pass "[llength $south] south pins in the neighbours' order, [llength $north_x] north pins in the middle"
}

puts "== Scan chains"
set section_failures $failures
# Return the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
# Return the scan flop that a net reaches on SI through buffers and inverters, or the scan_out port
proc scan_successor {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {![$inst isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}
set chained 0
set core_lengths {}
set chains [dict get $settings BERNAU_SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set next [scan_successor [$bterm getNet]]
  set domains {}
  set length 0
  while {[lindex $next 0] eq "flop"} {
    set inst [lindex $next 1]
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    dict set domains [clock_source [$inst findITerm CLK]] 1
    set next [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {$next ne [list port "scan_out\[$chain\]"]} {
    fail "chain $chain from scan_in\[$chain\] ends at '$next', not scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain crosses clock domains: [dict keys $domains]"
  }
  if {[dict keys $domains] eq "clk"} {
    lappend core_lengths $length
  }
  incr chained $length
  puts "chain $chain: $length flops on [dict keys $domains]"
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops in the design"
}
set core_lengths [lsort -integer $core_lengths]
if {[llength $core_lengths] && [lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  fail "core chains range from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
if {$failures == $section_failures} {
  pass "$chains chains hold all $scan_flops scan flops, core chains of [lindex $core_lengths 0] to [lindex $core_lengths end]"
}

puts "== Routing layers"
set section_failures $failures
set top [dict get $settings MAX_ROUTING_LAYER]
if {$top ne "M7"} {
  fail "signals may route up to $top, not M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set type [$box getWireShapeType]
      set layer [[$box getTechLayer] getName]
      dict incr layers "$layer $type"
      if {$type eq "FOLLOWPIN" && $layer ni {M1 M2}} {
        fail "$net_name rail on $layer"
      }
      if {$type eq "STRIPE" && $layer ni {M8 M9}} {
        fail "$net_name strap on $layer"
      }
    }
  }
  foreach needed {"M1 FOLLOWPIN" "M2 FOLLOWPIN" "M8 STRIPE" "M9 STRIPE"} {
    if {![dict exists $layers $needed]} {
      fail "$net_name has no $needed shapes"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  puts "$net_name shapes: $layers"
}
if {$failures == $section_failures} {
  pass "signals up to M7, rails on M1 and M2, straps and pins on M8 and M9"
}

if {$failures} {
  puts "CHECK FAILED: $failures problems"
  exit 1
}
puts "CHECK PASSED"
