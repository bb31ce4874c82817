# Outline from the measured cell area

source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Measure standard cells at their scan twins' area, since every flop becomes a scan flop
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {$::env(BERNAU_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Outline: %.0f um2 of cells (%d flops as scan flops), %.0f um2 of macros, core %.0f um2 at %.0f%%" \
  $cell_area $flops $macro_area $core_area [expr {100 * $utilization}]]

# Take the width from the macro row, or wider where the area would make the core deeper than
# half its width, on the site grid
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign [macro_row_slots] slots row_width
set core_width [expr {max($row_width, sqrt(2.0 * $core_area))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Take the height from the area, in whole rows, and raise it until a data macro flush with the
# north edge has its pins on the M4 tracks
set margin [expr {4 * $row_height}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
lassign [macro_master_size fakeram_256x128] data_width data_height
lassign [m4_track_grid] m4_offset m4_pitch
set pin_y0 [lowest_pin_center fakeram_256x128]
while {1} {
  set top [expr {[ord::microns_to_dbu $margin] + $rows * [ord::microns_to_dbu $row_height]}]
  if {($top - $pin_y0 - $m4_offset) % $m4_pitch == 0} {
    break
  }
  incr rows
}
set core_height [expr {$rows * $row_height}]

# Widen the core if the raised height made it deeper than half its width
set core_width [expr {max($core_width, ceil(2 * $core_height / $site_width) * $site_width)}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts [format "Outline: core %.3f x %.3f um (%d rows), utilization %.2f%%" $core_width $core_height $rows \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
