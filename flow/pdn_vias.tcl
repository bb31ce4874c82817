# Rail via stacks: the kit's VIA56 in place of the generated V5 via

# pdngen draws the one-cut V5 via of each rail-to-M9 stack with square pads, 0.046 x 0.054 um on
# both M5 and M6, and covers the stack's M6 pads with a 0.054 x 0.054 um patch. Next to a shape
# wider than 0.033 um, M6 wants 0.072 um of spacing instead of 0.032 (M5: wider than 0.025 um,
# 0.072 instead of 0.024), so each such pad kept three to four M6 tracks from the signals around
# every rail at every strap; run r11's detailed routing ended with 14,521 M6 spacing violations,
# nearly all signals against these pads. The kit's VIA56 has pads of wire width across each
# layer's direction (0.024 um on M5, 0.032 um on M6), which join the pads of VIA45 and of the V6
# via above into plain rectangles, so no patch is needed.
set block [ord::get_db_block]
set via56 [[ord::get_db_tech] findVia VIA56]
set half_patch [expr {[ord::microns_to_dbu 0.054] / 2}]

set replaced 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set boxes [$swire getWires]

    # The M6 patches and the generated V5 vias of this wire, by centre
    set patches [dict create]
    set vias [dict create]
    foreach box $boxes {
      if {[$box isVia]} {
        set generated [$box getBlockVia]
        if {$generated ne "NULL" && [string match "via5_6_*_1_1_*" [$generated getName]]} {
          dict set vias [$box getViaXY] $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"
                && [$box getDX] == 2 * $half_patch && [$box getDY] == 2 * $half_patch} {
        dict set patches [list [expr {[$box xMin] + $half_patch}] [expr {[$box yMin] + $half_patch}]] $box
      }
    }

    # A rail stack has both; the macros' stacks, whose V6 vias are wider, keep theirs
    set doomed [dict create]
    set stacks {}
    dict for {xy via} $vias {
      if {[dict exists $patches $xy]} {
        dict set doomed [dict get $patches $xy] 1
        dict set doomed $via 1
        lappend stacks $xy
      }
    }
    if {[llength $stacks] == 0} {
      continue
    }

    # Rebuild the wire without them. Taking a shape out of a wire walks the wire's list up to it,
    # so 150,000 removals from the middle of lists of 475,000 shapes took over three minutes;
    # removed from the head, each is immediate. A wire lists its newest shape first, so the kept
    # shapes are made again from the last, and the VIA56 vias last of all, as the removals and
    # additions one by one left them. The generated shapes carry no direction, mask or width.
    set kept {}
    foreach box $boxes {
      if {[dict exists $doomed $box]} {
        continue
      }
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend kept [list $via {*}[$box getViaXY] $type]
      } else {
        if {[$box getDirection] != 0 || [$box getLayerMask] != 0} {
          utl::error FLW 943 "Grid shape at [$box xMin] [$box yMin] has a direction or a mask"
        }
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
      }
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    foreach shape [lreverse $kept] {
      odb::dbSBox_create $swire {*}$shape
    }
    foreach xy $stacks {
      lassign $xy x y
      odb::dbSBox_create $swire $via56 $x $y STRIPE
    }
    incr replaced [llength $stacks]
  }
}
puts "Grid: $replaced rail stacks given the kit's VIA56"
