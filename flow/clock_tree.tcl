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

# Split each clock gate by the placement of its registers. A gate's registers follow their data
# along the buses, so one gate of a write-back line drove 256 registers over 150 um, and the tree
# under it left 19 clock pins at 185 ps of slew (run r12). Each copy of the gate takes one group
# of nearby registers, stands at their centre, and shares the enable and test enable, so that the
# tree above the copies carries the distance and each gated branch stays local.
set gate_sinks $::env(BERNAU_CLOCK_GATE_SINKS)
set block [ord::get_db_block]

# Return k groups of points {index x y}, by k-means seeded along the longer side
proc location_groups {points k} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $points]
  set centres {}
  for {set group 0} {$group < $k} {incr group} {
    set point [lindex $sorted [expr {int(($group + 0.5) * $count / $k)}]]
    lappend centres [list [lindex $point 1] [lindex $point 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $k {}]
    foreach point $points {
      lassign $point index x y
      set best 0
      set best_distance -1
      for {set group 0} {$group < $k} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group_points $members {
      if {![llength $group_points]} {
        lappend centres {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group_points {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lappend centres [list [expr {$sum_x / [llength $group_points]}] [expr {$sum_y / [llength $group_points]}]]
    }
  }
  set groups {}
  foreach group_points $members {
    if {[llength $group_points]} {
      lappend groups $group_points
    }
  }
  return $groups
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [llength $sinks] $x $y $iterm]
    }
  }
  set k [expr {([llength $sinks] + $gate_sinks - 1) / $gate_sinks}]
  if {$k < 2} {
    continue
  }
  set groups [location_groups [lmap sink $sinks {lrange $sink 0 2}] $k]

  # Keep the original gate on the first group and give each further group a copy
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name "[$gate getName]_split$number"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      set iterm [lindex [lindex $sinks [lindex $point 0]] 3]
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }

  # Move the original gate to the centre of its own group
  set sum_x 0
  set sum_y 0
  set first [lindex $groups 0]
  foreach point $first {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  $gate setLocation [expr {$sum_x / [llength $first]}] [expr {$sum_y / [llength $first]}]
}
puts "Clock tree: [llength $gates] clock gates, $copies copies added for groups of at most about $gate_sinks registers"
detailed_placement
