# Supply connections of new cells

# Tie the supply pins of buffers and resized cells that the step added, by the grid's rules
global_connect
