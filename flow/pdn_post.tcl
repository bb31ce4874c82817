# After the power grid: M8 straps, then the rail stacks' V5 vias
set grid_scripts [file dirname [info script]]
source [file join $grid_scripts pdn_m8.tcl]
source [file join $grid_scripts pdn_vias.tcl]
source [file join $grid_scripts pdn_pin_edges.tcl]
