# Cell models from the kit's Liberty

# Read every logic library of both Vt flavours without -lib, so that Yosys writes their
# functions. The clock gates have a state table that Yosys skips; icg_cells.v models them.
set libraries [lsort [glob $::env(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib*]]
if {[llength $libraries] != 10} {
  error "expected 10 Liberty files, found [llength $libraries]"
}
foreach library $libraries {
  puts "Cell models: reading [file tail $library]"
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $::env(SCAN_BUILD)/cells.v
