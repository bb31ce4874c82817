# Picture of the placed layout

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
save_image -width 1600 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(FLOW_IMAGE)
exit
