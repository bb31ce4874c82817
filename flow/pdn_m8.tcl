# M8 straps across the block

# pdngen needs the first strap layer over the rails to cross them, so the horizontal M8 straps
# are added here. Each lies on a rail of its own net, every 10.8 um for each net, where the rail
# already has a via stack at each M9 strap of that net: the stacks' M8 pads join strap and mesh.
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
set half_width [expr {[ord::microns_to_dbu 0.12] / 2}]
set strap_pitch [ord::microns_to_dbu 10.8]
set core [$block getCoreArea]

foreach net_name {VDD VSS} offset {5.4 0.0} {
  set net [$block findNet $net_name]

  # Collect the M2 rail segments of this net by height
  set rails [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }

  # Cover the rail nearest to each strap position
  set heights [lsort -integer [dict keys $rails]]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  for {set target [expr {[$core yMin] + [ord::microns_to_dbu $offset]}]} {$target < [$core yMax]} {incr target $strap_pitch} {
    set best ""
    foreach y $heights {
      if {$best eq "" || abs($y - $target) < abs($best - $target)} {
        set best $y
      }
    }
    foreach segment [dict get $rails $best] {
      lassign $segment x_min x_max
      odb::dbSBox_create $swire $m8 $x_min [expr {$best - $half_width}] $x_max [expr {$best + $half_width}] STRIPE
    }
    incr straps
  }
  puts "Grid: $straps M8 straps on $net_name"
}
