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
    # The M6 patches and the generated V5 vias of this wire, by centre
    set patches [dict create]
    set vias [dict create]
    foreach box [$swire getWires] {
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
    dict for {xy via} $vias {
      if {![dict exists $patches $xy]} {
        continue
      }
      lassign $xy x y
      odb::dbSBox_destroy [dict get $patches $xy]
      odb::dbSBox_destroy $via
      odb::dbSBox_create $swire $via56 $x $y STRIPE
      incr replaced
    }
  }
}
puts "Grid: $replaced rail stacks given the kit's VIA56"
