# ACE master port

source /opt/signoff/sdc.tcl

set ace_inputs [get_ports -filter "direction == input" ace_*]
set ace_outputs [get_ports -filter "direction == output" ace_*]

# Drive the inputs from the neighbours' buffer and load the outputs as the neighbours do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ace_inputs
set_load 5 $ace_outputs

# Budget 470 ps outside the block, from the mean arrival of clk
set ace_clock [at_mean_arrival clk]
set_input_delay {*}$ace_clock -max 470 $ace_inputs
set_input_delay {*}$ace_clock -min 0 $ace_inputs
set_output_delay {*}$ace_clock -max 470 $ace_outputs
set_output_delay {*}$ace_clock -min 0 $ace_outputs
