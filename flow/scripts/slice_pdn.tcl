# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, upright straps on M3 and M5, and M6 straps that are the
# supply pins of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows beside a macro's halo end at the halo, and a clump of clock buffers
# at such a row end drew its current along the rails from the last tap. At a
# 10.752 um pitch of the M3 straps, two of them read 0.52% and 0.79% of drop.
# At 5.376 um the worst was 0.411%, at the rows that begin right of the halo
# of accumulator bank 1, under the clock's root buffers, whose rails ran
# 2.8 um from their first tap (run slice-s5). One more strap pair stands
# 0.13 um right of that halo, in the channel between the banks.
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 5.376 -offset 2.70
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 5.376 -offset 94.692 -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply stripes on M4 meet the M5 straps that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
