# Scan chain stitching by placement

# The last chain takes the clk_reg domain, all others the clk domain in equal lengths. Each core
# chain covers one vertical slice of the core. Inside a slice the flops of one clock branch (one
# clock gate, or the ungated tree) follow each other, snaking through bands of rows, so that a
# shift path crosses between branches only where one branch ends: runs r6 and r7, which snaked
# the whole slice, needed 23,000 to 27,000 hold buffers on scan inputs after the clock tree.
set ::scan_band [ord::microns_to_dbu 2.7]
set core_chains [expr {$::env(BERNAU_SCAN_CHAINS) - 1}]

set block [ord::get_db_block]
set ::scan_branch_runs 0

# Return the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return ""
}

# Return the clock branch of a clock pin: the clock gate that drives it through buffers and
# inverters, or "ungated"
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ungated
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# Order a slice's flops by clock branch: each branch snakes through bands of rows, and the
# branches follow each other by the band and position of their centroid in the same snake order
proc snake_by_branch {flops} {
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [clock_branch [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {branch members} $branches {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $members]
    set band [expr {($sy / $n) / $::scan_band}]
    set key [expr {$band % 2 ? -($sx / $n) : ($sx / $n)}]
    lappend keyed [list $band $key $branch]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[snake [dict get $branches [lindex $item 2]]]
  }
  incr ::scan_branch_runs [dict size $branches]
  return $ordered
}

# Return the flop whose D the given net reaches through buffers and inverters only
proc next_flop {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Return the centre of an instance in DBU
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along bands of rows, west to east in even bands and back in odd ones
proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {$y / $::scan_band}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Remove a driver left without loads, and the drivers behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      return
    }
    set driver [$term getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Sort flops by clock domain
set domains [dict create clk {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 941 "[$inst getName] is clocked from '$clock', outside clk and clk_reg"
  }
  dict lappend domains $clock $inst
}

# Find each reset synchronizer's two stages, which must stay neighbours in their chain
set synchronizers {}
foreach port {rst_n rst_reg_n} {
  set first [next_flop [[$block findBTerm $port] getNet]]
  if {$first eq ""} {
    utl::error FLW 943 "No synchronizer behind $port"
  }
  set second [next_flop [[$first findITerm QN] getNet]]
  if {$second eq ""} {
    utl::error FLW 944 "No second stage behind [$first getName]"
  }
  dict set synchronizers $first $second
}

# Put a synchronizer's second stage right behind its first
proc join_stages {flops} {
  foreach {first second} $::synchronizer_pairs {
    set at [lsearch -exact $flops $second]
    if {$at < 0} {
      continue
    }
    set flops [lreplace $flops $at $at]
    set flops [linsert $flops [expr {[lsearch -exact $flops $first] + 1}] $second]
  }
  return $flops
}
set ::synchronizer_pairs $synchronizers

# Cut the core domain into slices of equal count by x, never between the two stages of a
# synchronizer
set core_flops {}
foreach inst [dict get $domains clk] {
  lappend core_flops [list [lindex [centre $inst] 0] $inst]
}
set sorted {}
foreach item [lsort -integer -index 0 $core_flops] {
  lappend sorted [lindex $item 1]
}
set sorted [join_stages $sorted]
set count [llength $sorted]
for {set chain 1} {$chain < $core_chains} {incr chain} {
  set boundary [expr {$chain * $count / $core_chains}]
  set before [lindex $sorted [expr {$boundary - 1}]]
  if {[dict exists $synchronizers $before]} {
    set sorted [lreplace $sorted [expr {$boundary - 2}] $boundary \
      $before [lindex $sorted $boundary] [lindex $sorted [expr {$boundary - 2}]]]
  }
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slice [lrange $sorted [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  lappend chains [join_stages [snake_by_branch $slice]]
}
lappend chains [join_stages [snake_by_branch [dict get $domains clk_reg]]]
puts "Scan: $::scan_branch_runs runs of one clock branch in [llength $chains] chains"


# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 942 "Scan chain $chain has no flops"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  $scan_out connect $net
  puts "Scan: chain $chain, [llength $flops] flops"
}
