# Top power grid: rails, M5/M6 mesh over the cells, M7 over the tiles, M8/M9 for power

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The upper straps are sized for the static drop over the bank columns,
# where the eight banks and their logic draw about half of the top's own
# current within 100 um of the east edge. With the bumps 50 um apart per
# rail, straps of 1.6 um on M8 and M9 at 21.6 and 25 um left 4.8% there;
# these widths and pitches leave about 1.6%. M8 and M9 carry power alone,
# and the top's signals hardly use M7.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0

# Default via arrays above M6 break the cut spacing rules of the
# technology, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their supply pins are M6 straps, joined by the core's M7 straps
define_pdn_grid -name tile -macro -cells dvt_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: VDD and VSS are M4 stripes across the whole macro, so each macro
# gets M5 straps of its own, tied to the core's M6 straps above it.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.624 -pitch 1.68 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
