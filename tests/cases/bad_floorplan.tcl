# Damaged floorplan for the floorplan check

# Turn one data macro back to R0, which puts its address pins at the top
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_bank2[./]u_data1[./]u_ram$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Move bit 0 of NoC port 0 from the west end to the middle of the south edge
set die [$block getDieArea]
place_pin -pin_name {noc0_awid[0]} -layer M5 -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] 0] -pin_size {0.024 0.192}

# Cut one scan chain in the middle
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
