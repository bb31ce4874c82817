# Synthesis with the LVT base library

# Keep SLVT out of mapping so that only timing repair can choose it
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_VT)"

# Name every flip-flop after the register bit that it holds, before the flip-flops are mapped to
# library cells. The stock script names a cell after a wire only where the cell drives the whole
# wire, so the bits of recoded and merged registers kept Yosys's anonymous names; on run r11 the
# sign-off comparison against the RTL left 1,021 such flops unpaired, and with them the cones
# that they feed. Splitting the nets into bits first gives each flop a wire of its own to be
# named after.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
