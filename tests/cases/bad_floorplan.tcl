# Damaged floorplan for the floorplan check

# Turn one data macro back to R0, which puts its address pins at the top
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_bank2[./]u_data1[./]u_ram$} [$inst getName]]} {
    $inst setOrient R0
  }
}

# Swap the first bits of NoC ports 0 and 1 on the south edge
set first [lindex [[$block findBTerm {noc0_awid[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {noc1_awid[0]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $second_layer {*}$second_rect
odb::dbBox_create $second $first_layer {*}$first_rect

# Take one flop out of chain 3
set flop ""
foreach term [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    set flop [$term getInst]
  }
}
[$flop findITerm SI] disconnect
