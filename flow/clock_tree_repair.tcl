# Macro clocks, port budgets and repair after the clock tree

set block [ord::get_db_block]

source [file join [file dirname [info script]] macro_clocks.tcl]

# Collect the leaf nets of the ungated core clock: driven by a tree buffer and clocking flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [clock_root $net] eq "clk"} {
    lappend leaves [list $net [$driver getLocation]]
  }
}
puts "Clock tree: [llength $leaves] ungated leaf nets"

# Clock each macro from a buffer of its own, a copy of the nearest ungated leaf's buffer driven from
# that leaf's input net, so that the macro is clocked with the registers around it. A macro clock
# pin takes 25 fF, as much as 50 register clock pins. On run r18e, where the macro pins hung on the
# leaves themselves, every register clock pin over 60 ps of slew at TT (30 pins, up to 84.3 ps) was
# on one of five leaves that also carried one to three macro pins, with 56 to 97 fF on their
# buffer, against 13 to 18 fF on two leaves of registers alone (runs/r18.rst).
set macro_buffers 0
set macro_pins 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm original
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "No ungated clock leaf for [$inst getName]"
  }
  # The two clock pins of a tag macro share its buffer
  set name [string map {. _ / _} [$inst getName]]_clock
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set leaf_driver [net_driver $best]
    set leaf_input ""
    foreach leaf_iterm [$leaf_driver getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        set leaf_input [$leaf_iterm getNet]
      }
    }
    set master [$leaf_driver getMaster]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $leaf_input
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    incr macro_buffers
  }
  $iterm connect $net
  incr macro_pins
  puts [format "Clock tree: %s/%s on %s, a copy of %s's buffer %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "Clock tree: $macro_pins macro clock pins on $macro_buffers buffers of their own"
check_macro_clocks
estimate_parasitics -placement

# Measure the trees as built
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Delay the register clock's tree to the core clock's mean arrival. clk_reg is divided outside
# the block with its edges on those of clk, and its tree of about 200 registers is far shorter
# than the core's, so the crossings between the two would otherwise need hold buffers on every
# path.
set core_arrival [mean_clock_arrival clk slow]
set register_arrival [mean_clock_arrival clk_reg slow]
puts [format "Clock tree: mean arrival at SS, clk %.1f ps, clk_reg %.1f ps" $core_arrival $register_arrival]
set root [[$block findBTerm clk_reg] getNet]

# Return the mean clk_reg arrival at SS after adding count buffers at the clk_reg pin
proc delay_register_clock {root count} {
  for {set index 0} {$index < $count} {incr index} {
    set name clk_reg_delay_[incr ::clock_delays]
    insert_buffer -net [get_nets [$root getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name $name -net_name ${name}_net
  }
  estimate_parasitics -placement
  return [mean_clock_arrival clk_reg slow]
}

# Size the delay from one buffer, then add the rest at once
set ::clock_delays 0
if {$core_arrival - $register_arrival > 15} {
  set first [delay_register_clock $root 1]
  set step [expr {max(5.0, $first - $register_arrival)}]
  set count [expr {int(round(($core_arrival - $first) / $step))}]
  set register_arrival [delay_register_clock $root $count]
}
set delays $::clock_delays
puts [format "Clock tree: %d delay buffers on clk_reg, mean arrival at SS now clk %.1f ps, clk_reg %.1f ps, at FF clk %.1f ps, clk_reg %.1f ps" \
  $delays $core_arrival $register_arrival [mean_clock_arrival clk fast] [mean_clock_arrival clk_reg fast]]

# Read the constraints again, so that port budgets count from the balanced trees' mean arrival
foreach sdc [concat $::env(BERNAU_CLOCK_SDC) $::env(BERNAU_SDC)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Delay each scan input at its port. Its first scan register lies next to the port and is clocked
# after the mean arrival that the port budget counts from, so the path fails hold by 35 to 39 ps in
# both modes (run r12e), and the resizer stops on it (RSZ-0064). Measure one delay cell on each
# failing port, then add as many as bring the fast corner's hold slack from the port to the margin.
proc port_hold_slack {port} {
  set paths [find_timing_paths -from $port -path_delay min -corner fast]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc delay_port {port count} {
  for {set index 0} {$index < $count} {incr index} {
    set name scan_in_delay_[incr ::scan_delays]
    insert_buffer -net [get_nets [get_full_name $port]] -buffer_cell $::env(BERNAU_SCAN_IN_DELAY_CELL) \
      -buffer_name $name -net_name ${name}_net
  }
}

set scan_hold_margin $::env(BERNAU_SCAN_IN_HOLD_MARGIN)
set ::scan_delays 0
set scan_ports [get_ports scan_in*]
foreach port $scan_ports {
  set start([get_full_name $port]) [port_hold_slack $port]
  if {$start([get_full_name $port]) < $scan_hold_margin} {
    delay_port $port 1
  }
}

# Size the chains in up to three rounds, since the first cell also takes the port's own load
foreach port $scan_ports {
  set name [get_full_name $port]
  set added($name) [expr {$start($name) < $scan_hold_margin ? 1 : 0}]
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  foreach port $scan_ports {
    set name [get_full_name $port]
    if {!$added($name)} {
      continue
    }
    set slack [port_hold_slack $port]
    if {$slack >= $scan_hold_margin || $added($name) >= 24} {
      continue
    }
    set step [expr {max(2.0, ($slack - $start($name)) / $added($name))}]
    set count [expr {min(24 - $added($name), int(ceil(($scan_hold_margin - $slack) / $step)))}]
    delay_port $port $count
    incr added($name) $count
  }
}
estimate_parasitics -placement
foreach port $scan_ports {
  set name [get_full_name $port]
  puts [format "Clock tree: %s hold slack at FF %.1f ps, %.1f ps after %d delay cells" $name \
    $start($name) [port_hold_slack $port] $added($name)]
}

# Repair setup and hold at both corners, then legalize
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
