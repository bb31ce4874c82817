# Picture of the placed layout

read_db $::env(FLOW_ODB)

# Show cells, macros and pins without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
save_image -width 1600 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(FLOW_IMAGE)
exit
