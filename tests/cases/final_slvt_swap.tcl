# SLVT swap for the final check

# Swap every second LVT logic cell for its SLVT twin, which takes the share near half
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> cell] || [string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set twin [$db findMaster "${cell}_ASAP7_75t_SL"]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Damage: $swapped cells swapped to SLVT"
