# Picture of a stage's layout

read_db $::env(FLOW_ODB)

# Show macros, pins and the density of the placed cells, without the grid; single cells are
# smaller than a pixel at this size
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
set die [[ord::get_db_block] getDieArea]
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(FLOW_IMAGE)
exit
