# Macro clock on a clk_reg leaf

# Move the first macro clock pin to a clk_reg net that clocks flops
set block [ord::get_db_block]
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0 && [clock_root $net] eq "clk_reg"} {
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set target $net
        break
      }
    }
  }
  if {$target ne "NULL"} {
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm wclk]
    }
    $iterm connect $target
    puts "Damage: [$inst getName]/[[$iterm getMTerm] getName] moved to [$target getName]"
    break
  }
}
