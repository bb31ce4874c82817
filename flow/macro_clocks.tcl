# Macro clock roots

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the clock port that reaches the net through buffers and inverters only, or ""
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Stop if any macro clock pin ends on a net that clk does not reach through buffers and
# inverters alone. The nearest-leaf hook-up would otherwise take a clk_reg leaf as readily.
proc check_macro_clocks {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
      if {$root ne "clk"} {
        utl::error FLW 933 "[$inst getName]/[[$iterm getMTerm] getName] is clocked from '$root', not clk"
      }
      incr count
    }
  }
  puts "Clock tree: $count macro clock pins on the ungated clk tree"
}
