# Figures of a placed run

set platform /opt/orfs/flow/platforms/asap7
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Count cells, area and Vt mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set buffers 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d (flops %d, buffers %d), SLVT %.1f%%" $cells $flops $buffers [expr {100.0 * $slvt / $cells}]]
puts [format "cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]

# Timing at the slow corner for setup and the fast corner for hold
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
