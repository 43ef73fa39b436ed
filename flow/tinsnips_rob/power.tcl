# Top level supply grid: rails on M1 and M2, straps on M5 and M6 between the
# slices, M7 straps across the whole die that land on the slices' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
# M7 at twice the density of M6. Run top-18's static drop peaked at 2.17% over
# slice 1's centre, where the slice's current enters the grid through its M6
# pins, and 1.96% at the tag table; at this pitch each slice pin meets a VDD
# and a VSS strap every 5.4 um, and a point of it is at most 2.7 um from one.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts its M6 to M7 cuts closer than the deck allows; spread them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Slices: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name slices -macro -cells rob_slice -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
