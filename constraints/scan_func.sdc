# Scan ports at the functional clocks

source /opt/signoff/sdc.tcl

# Give the scan ports the share of the period they have in shift mode (4 ns of 10), with the
# tester's driver and load. The flow reads this too, with scan_en and test_mode free, so that
# shift paths get hold repair.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_in*]
set_load 5 [get_ports scan_out*]
set core_clock [at_mean_arrival clk]
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $core_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set register_clock [at_mean_arrival clk_reg]
# clk_reg runs at half the rate of clk; a generated clock has no period before the timing graph
set register_budget [expr {0.8 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$register_clock -max $register_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max $register_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
