# Macro placement

source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [m4_track_grid] m4_offset m4_pitch

# Return y in DBU lowered until the macro's pins sit on M4 tracks in this orientation
proc on_m4_tracks {master_name orientation y} {
  lassign [m4_track_grid] offset pitch
  set master [[ord::get_db] findMaster $master_name]
  set pin_y [lowest_pin_center $master_name]
  if {$orientation in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set error [expr {($y + $pin_y - $offset) % $pitch}]
  return [expr {$y - $error}]
}

# Return x in DBU lowered to the site grid
proc on_sites {x} {
  set core [[ord::get_db_block] getCoreArea]
  set site_width [[core_site] getWidth]
  return [expr {$x - ($x - [$core xMin]) % $site_width}]
}

proc place_fixed {inst orientation x y} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Macro %s %s at %.3f %.3f" [$inst getName] $orientation [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Place the data macros flush with the north core edge
lassign [macro_row_slots [ord::dbu_to_microns [$core dx]]] slots row_width
lassign [macro_master_size fakeram_256x128] data_width data_height
set data_y [expr {[$core yMax] - [ord::microns_to_dbu $data_height]}]
if {[on_m4_tracks fakeram_256x128 MX $data_y] != $data_y} {
  utl::error FLW 921 "The north core edge leaves the data macros off the M4 tracks"
}
foreach slot $slots {
  lassign $slot bank quarter orientation offset
  set inst [find_bank_macro fakeram_256x128 data $bank $quarter]
  set x [on_sites [expr {[$core xMin] + [ord::microns_to_dbu $offset]}]]
  place_fixed $inst $orientation $x $data_y
  set data_x($bank,$quarter) $x
}

# Place each bank's tag macros under its inner data macros, at the channel side, with their pins
# facing the bank's lookup logic between them and their read data at the top. A corridor of 24
# rows between them and the data macros keeps M2 and M4 open across the bank: run r7, with the
# tags 2.16 um under the data macros, overflowed at global routing where buses to the outer
# banks cross the tags of banks 1 and 2, whose blockage leaves only M6 running horizontally.
lassign [macro_master_size fakeregfile_64x64] tag_width tag_height
set tag_corridor 6.48
set tag_top [expr {$data_y - [ord::microns_to_dbu [expr {2 * $::macro_halo + $tag_corridor}]]}]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$tag_top - [ord::microns_to_dbu $tag_height]}]
  set tag0 [find_bank_macro fakeregfile_64x64 tag $bank 0]
  place_fixed $tag0 R180 $data_x($bank,1) [on_m4_tracks fakeregfile_64x64 R180 $y]
  set tag1 [find_bank_macro fakeregfile_64x64 tag $bank 1]
  set x [on_sites [expr {$data_x($bank,2) + [ord::microns_to_dbu [expr {$data_width - $tag_width}]]}]]
  place_fixed $tag1 MX $x [on_m4_tracks fakeregfile_64x64 MX $y]
}

# Keep cells a halo away from every macro
set halo [ord::microns_to_dbu $::macro_halo]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Keep cells out of the wide gaps of the macro row, between banks and in the middle channel. In
# run r8 the placer filled them with buffers and crossbar logic whose buses then ran over the data
# macros on M6 alone, and global routing overflowed in 7,000 gcells there. The pair channels keep
# their cells, which hold the macros' pin registers. The blockages serve global placement only
# and are taken off before legalization (flow/detail_place.tcl).
set lefts {}
foreach slot $slots {
  lassign $slot bank quarter
  lappend lefts $data_x($bank,$quarter)
}
set lefts [lsort -integer $lefts]
set data_width_dbu [ord::microns_to_dbu $data_width]
set wide_gap [ord::microns_to_dbu [expr {2 * $::pair_channel}]]
for {set index 1} {$index < [llength $lefts]} {incr index} {
  set gap_start [expr {[lindex $lefts [expr {$index - 1}]] + $data_width_dbu + $halo}]
  set gap_end [expr {[lindex $lefts $index] - $halo}]
  if {$gap_end - $gap_start + 2 * $halo < $wide_gap} {
    continue
  }
  odb::dbBlockage_create $block $gap_start [expr {$data_y - $halo}] $gap_end [$core yMax]
  puts [format "Placement blockage %.3f to %.3f um, from %.3f um up" [ord::dbu_to_microns $gap_start] \
    [ord::dbu_to_microns $gap_end] [ord::dbu_to_microns [expr {$data_y - $halo}]]]
}
