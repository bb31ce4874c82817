# Damaged scan chain for the scan shift simulation

# Follow chain 5 for 100 flops and take the last one out of the chain by connecting the SI
# of the flop behind it to its own SI net. The flop stays in the design, so the chains then
# hold one flop fewer than the netlist.
set block [ord::get_db_block]
proc chain_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no scan flop on net [$net getName]"
}
set net [[$block findBTerm {scan_in[5]}] getNet]
for {set step 0} {$step < 100} {incr step} {
  set flop [chain_flop $net]
  set net [[$flop findITerm QN] getNet]
}
set after [chain_flop $net]
set bypass [[$flop findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $bypass
puts "Damage: [$flop getName] taken out of chain 5, [$after getName] now shifts from [$bypass getName]"
