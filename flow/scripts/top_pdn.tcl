# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the spine and channels, and M7 straps at 10.8 um leave the H-tree's tracks free
# outside the slices. M8 and M9 carry only power. Their straps stand 1 um apart, the least that wide straps
# need there, at a pitch that divides the 21.6 um bump pitch, so every 12 um bump covers two straps of its
# own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# At an offset of 4.0 um an M8 strap crossed the south slices' edge at the channel, which drew their M7 straps
# 1.1 um into the channel, and the flow squeezed a 40 nm M8 strap in at the top edge. At 1.77 um every M8 strap
# stands clear of both channel edges.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.77
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want 45 nm between these cuts, which the default array breaks. At a 78 nm pitch they stand
# 46 nm apart, and a crossing of straps takes 4 x 7 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Cut pitch for the M8 to M9 vias, which the GDS check refuses at the default.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' supply pins are their M6 straps. The H-tree keeps its M7 legs off the slices, so the M7 straps
# there run at the 5.4 um pitch of the slices' own M6 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pdcch_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
