# Power grid: rails on M1 and M2, straps on M9 and M8, macros tied from their M4 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The block is fed from above through its M9 straps, which are its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails under the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps down the block: 0.8 um wide, 4.32 um apart for each net. A strap that lands on a
# macro's pin edge loses its vias, so every tag macro (8.36 um wide) must be crossed twice by
# each net. Every crossing with a rail of the same net gets a via stack, so no point of a rail
# is more than 2.16 um from its feed.
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.08

# Connect rails to straps; a wider cut pitch keeps the stacked cuts apart as the rules require.
# Keep each stack one cut wide. Across the whole strap (seven cuts) the stacks' pads closed about
# a third of the M3, M5 and M7 tracks, and run r9 ended detailed routing with 37,214 M3 shorts,
# nearly all of them signals against those pads.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1

# Tie the macros' M4 supply pins straight up to the M9 straps that cross them. Under a full
# 0.8 um strap the stacks' M7 pads came out 0.716 um wide, over the deck's 0.64 um maximum
# (M7.W.2, 589 markers on run r13's GDS), so each stack is at most four cuts wide.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
