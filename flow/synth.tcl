# Synthesis with the LVT base library

# Keep SLVT out of mapping so that only timing repair can choose it
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_VT)"

source $::env(SCRIPTS_DIR)/synth.tcl
