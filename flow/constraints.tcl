# Flow constraints after synthesis

# Synthesis reads only the clocks, for ABC's period. Add the rest of the flow's constraints here,
# so that 1_synth.sdc holds them all and an edit to them restarts the flow at this step.
foreach sdc $::env(BERNAU_SDC) {
  read_sdc $sdc
}
