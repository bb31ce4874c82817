# Macro row along the north edge

# Each bank holds two mirrored pairs of data macros whose pin edges face a logic channel.
# The backs of the pairs, and of neighbouring banks, stand 2*halo apart so that no row is left
# between them. Banks 0 and 1 lie west of the middle channel, banks 2 and 3 east of it.
set ::macro_halo 1.08
set ::pair_channel 12.042
set ::back_gap [expr {2 * $::macro_halo}]
set ::middle_channel 21.6

proc macro_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "Macro master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Return {bank quarter orientation x} for the 16 data macros and the row width, in um from the
# row's west end. A core wider than the row spreads the extra width evenly over the three gaps
# between banks.
proc macro_row_slots {{core_width 0.0}} {
  lassign [macro_master_size fakeram_256x128] data_width data_height
  set bank_width [expr {4 * $data_width + 2 * $::pair_channel + $::back_gap}]
  set row_width [expr {4 * $bank_width + 2 * $::back_gap + $::middle_channel}]
  set spread [expr {max(0.0, $core_width - $row_width) / 3}]
  set slots {}
  set x 0.0
  for {set bank 0} {$bank < 4} {incr bank} {
    if {$bank == 2} {
      set x [expr {$x + $::middle_channel + $spread}]
    } elseif {$bank > 0} {
      set x [expr {$x + $::back_gap + $spread}]
    }
    lappend slots [list $bank 0 R180 $x]
    set x [expr {$x + $data_width + $::pair_channel}]
    lappend slots [list $bank 1 MX $x]
    set x [expr {$x + $data_width + $::back_gap}]
    lappend slots [list $bank 2 R180 $x]
    set x [expr {$x + $data_width + $::pair_channel}]
    lappend slots [list $bank 3 MX $x]
    set x [expr {$x + $data_width}]
  }
  return [list $slots $x]
}

# Find a bank's macro by master and name pattern, with dots or slashes as separators
proc find_bank_macro {master_name kind bank index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "u_bank${bank}\[./\]u_${kind}${index}\[./\]u_ram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one $master_name for u_bank$bank u_$kind$index, found [llength $found]"
  }
  return [lindex $found 0]
}

# Return the M4 track offset and pitch in DBU, as the platform's track script makes them
proc m4_track_grid {} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  if {$grid ne "NULL"} {
    return [list [lindex [$grid getGridPatternY 0] 0] [lindex [$grid getGridPatternY 0] 2]]
  }
  set file [open $::env(MAKE_TRACKS)]
  set text [read $file]
  close $file
  if {![regexp -line {^make_tracks M4 .*-y_offset (\S+) -y_pitch (\S+)} $text -> offset pitch]} {
    utl::error FLW 903 "No M4 tracks in $::env(MAKE_TRACKS)"
  }
  return [list [ord::microns_to_dbu $offset] [ord::microns_to_dbu $pitch]]
}

# Return the centre height in DBU of a macro's lowest signal pin, in R0
proc lowest_pin_center {master_name} {
  set lowest {}
  foreach term [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$lowest eq "" || $y < $lowest} {
          set lowest $y
        }
      }
    }
  }
  return $lowest
}

# Return the placement site of the rows
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 904 "No site $::env(PLACE_SITE)"
}
