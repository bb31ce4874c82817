# Macro row blockages

# Take the blockages over the gaps of the macro row off before legalization. They keep global
# placement's logic out of those gaps; the port buffers under the north pins, and buffers that
# repair and the clock tree add later, may stand there. Run r9, legalized with them in place,
# failed on 71 such cells (DPL-0036).
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Placement: [llength $blockages] macro row blockages taken off before legalization"
