# NoC slave ports 0 to 3

source /opt/signoff/sdc.tcl

# Budget 530 ps outside the block, from the mean arrival of clk
set noc_clock [at_mean_arrival clk]
set noc_inputs [get_ports -filter "direction == input" noc*]
set noc_outputs [get_ports -filter "direction == output" noc*]
set_input_delay {*}$noc_clock -max 530 $noc_inputs
set_input_delay {*}$noc_clock -min 0 $noc_inputs
set_output_delay {*}$noc_clock -max 530 $noc_outputs
set_output_delay {*}$noc_clock -min 0 $noc_outputs
