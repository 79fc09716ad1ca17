# Top supply: rails on M1 and M2, straps on M5, M6 and M7, the M7 straps as pins for the chip's M8

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partition -voltage_domains Core -macro -cells rbp_port -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply bars join the M5 straps. Their pins keep the M4 tracks, so an SRAM can sit
# a little off the rows; the halo is left off its top and bottom, where the rows are cut anyway.
define_pdn_grid -name sram -voltage_domains Core -macro \
  -cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} -halo {1.08 0 1.08 0}
add_pdn_connect -grid sram -layers {M4 M5}
